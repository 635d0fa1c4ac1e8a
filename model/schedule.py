#!/usr/bin/env python3
"""Cycle-level scheduling model of the pyramid engine's row arbiter, line-buffer slots and filter."""

import argparse
import heapq
from collections import deque
from multiprocessing import Pool

STEP = 82575
LEVELS = 6
FAR = 1 << 30

# Pipeline timing of the RTL, in clk_core cycles
GRANT_TO_READ = 4       # grant decided in cycle t, first read of the row issued in t + 4
DECIDE_LEAD = 4         # the next row is chosen once the current row has this many reads left
BUFFER_WORDS = 8        # column buffer between the vertical filter and the lanes
LANE_LATENCY = 6        # pixel group issued in cycle s, lane output register valid in s + 6
STORE_LATENCY = 2       # lane output valid in u, SRAM write in u + 2, readable from u + 2
OUTPUT_LATENCY = 3      # lane output valid in u, beat on m_axis in u + 3
SKID_BEATS = 8          # input skid buffer
SLACK = 10              # cycles that a level-1 row may start after the writer needs it
PLAN_OVERHEAD = 10      # cycles that each row of the plan's serial filter adds


def level_size(size):
    return (size * 65536 + STEP - 1) // STEP


def tap_rows(row, source_height):
    middle = (row * STEP) >> 16
    top = min(max(middle - 1, 0), source_height - 1)
    bottom = min(middle + 2, source_height - 1)
    return top, bottom


def slot_enables(row, source_height):
    middle = (row * STEP) >> 16
    enables = 0
    for offset in range(-1, 3):
        source = min(max(middle + offset, 0), source_height - 1)
        enables |= 1 << (source % 4)
    return enables


class Row:
    __slots__ = ("level", "row", "words", "issued", "first_word", "enables",
                 "source_width", "width", "bottom", "arrival")

    def __init__(self, level, row, widths, heights):
        self.level = level
        self.row = row
        self.source_width = widths[level - 1]
        self.width = widths[level]
        self.words = (self.source_width + 3) // 4
        self.issued = 0
        self.first_word = 0
        self.arrival = 0
        self.enables = slot_enables(row, heights[level - 1])
        self.bottom = tap_rows(row, heights[level - 1])[1]


def simulate(width, height, lanes, policy="deadline", skid=SKID_BEATS, slack=SLACK):
    """Run one frame at full input rate and return its figures."""
    widths = [width]
    heights = [height]
    for _ in range(LEVELS):
        widths.append(level_size(widths[-1]))
        heights.append(level_size(heights[-1]))
    words_per_row = width // 4
    beats = words_per_row * height
    cost = [0] + [-(-widths[level] // lanes) for level in range(1, LEVELS + 1)]
    if policy == "plan":
        cost = [value + PLAN_OVERHEAD for value in cost]
    vertical_latency = 7 if lanes == 1 else 6
    read_gap = 2 if lanes == 1 else 1

    # Input source, skid buffer and writer
    offered = 0
    captured = False
    skid_count = 0
    ready = True
    wait = 0
    first_accept = None
    written = 0
    input_done = None

    # Level state
    next_row = [0] * (LEVELS + 1)
    done = [0] * (LEVELS + 1)
    stored = [0] * (LEVELS + 1)
    events = []
    group_a_writes = {}

    # Filter state
    pending = None
    pending_time = 0
    current = None
    last_grant = -2
    last_read = -2
    issued = 0
    freed = 0
    word_ready = deque()
    word_base = 0
    waiting_rows = deque()
    lane_row = None
    pixel = 0
    backlog = 0
    lane_cycles = 0
    frame_end = None

    def top_of(level):
        return tap_rows(next_row[level], heights[level - 1])[0]

    def bottom_of(level):
        return tap_rows(next_row[level], heights[level - 1])[1]

    def source_ready(level):
        # Levels 2 to 6 may start on a bottom source row that is still being written
        if next_row[level] >= heights[level]:
            return False
        bottom = bottom_of(level)
        if level == 1:
            return done[0] > bottom
        return done[level - 1] >= bottom and next_row[level - 1] > bottom

    def slot_free(level):
        if level == LEVELS or next_row[level] < 4:
            return True
        above = level + 1
        if next_row[above] >= heights[above]:
            return True
        return top_of(above) > next_row[level] - 4

    def is_ready(level):
        return source_ready(level) and slot_free(level)

    def time_to_deadline():
        # Cycles until the writer needs level 1's next row, at full input rate
        if next_row[1] >= heights[1] or written >= beats:
            return FAR
        rows_ahead = bottom_of(1) - written // words_per_row
        if rows_ahead < 0:
            return 0
        if rows_ahead > 2:
            return FAR
        return 4 * ((rows_ahead + 1) * words_per_row - written % words_per_row)

    def choose():
        if is_ready(1):
            return 1
        if policy == "plan":
            row_left = 4 * (words_per_row - written % words_per_row)
            if written >= beats:
                row_left = FAR
            for level in range(2, LEVELS + 1):
                if is_ready(level) and cost[level] <= row_left:
                    return level
            return 0
        # Rows that level 1's next row waits for go first, whatever they cost
        level = 1
        while level < LEVELS and not slot_free(level):
            level += 1
        budget = time_to_deadline() + slack - backlog
        if level > 1:
            if source_ready(level):
                return level
            budget -= cost[level]
        # Among rows that fit, one that frees a slot for the level below goes first
        fitting = [level for level in range(2, LEVELS + 1) if is_ready(level) and cost[level] <= budget]
        for level in fitting:
            if source_ready(level - 1) and not slot_free(level - 1):
                return level
        return fitting[0] if fitting else 0

    def readable(row, word):
        level = row.level - 1
        if level == 0 or done[level] > row.bottom:
            return True
        return stored[level] > word

    def writer_blocked(row, word):
        slot = row % 4
        if row >= 4 and next_row[1] < heights[1] and top_of(1) <= row - 4:
            return True
        if pending is not None and pending.level == 1 and pending.enables >> slot & 1:
            return True
        if current is not None and current.level == 1 and current.enables >> slot & 1:
            return word >= current.issued
        return False

    cycle = 0
    limit = 40 * (width * height + 200000)
    while frame_end is None:
        if cycle > limit:
            raise RuntimeError("no progress at %d x %d" % (width, height))

        # Completions due this cycle
        while events and events[0][0] <= cycle:
            _, kind, level = heapq.heappop(events)
            if kind == 0:
                done[0] += 1
            elif kind == 1:
                frame_end = cycle
            else:
                stored[level] += 1
                if stored[level] == (widths[level] + 3) // 4:
                    stored[level] = 0
                    done[level] += 1

        # Source offers a beat every four cycles and holds it while refused
        offering = offered < beats and cycle >= 4 * offered
        if offering and not ready:
            wait += 1
        accept = offering and ready
        if accept and first_accept is None:
            first_accept = cycle

        # Writer stores the oldest beat unless level 1 still reads the slot
        popped = False
        if skid_count > 0:
            row = written // words_per_row
            word = written % words_per_row
            port_taken = group_a_writes.pop(cycle, 0) >> (row % 4) & 1
            if not port_taken and not writer_blocked(row, word):
                written += 1
                popped = True
                if written % words_per_row == 0:
                    heapq.heappush(events, (cycle + 1, 0, 0))
                    if written == beats:
                        input_done = cycle + 1
        else:
            group_a_writes.pop(cycle, None)
        skid_count += captured - popped
        ready = skid_count + ready + 1 <= skid
        captured = accept
        if accept:
            offered += 1

        # Arbiter: one grant every two cycles at most
        may_decide = pending is None and cycle >= last_grant + 2
        if policy == "plan":
            may_decide = may_decide and current is None and lane_row is None and not waiting_rows
        elif current is not None:
            may_decide = may_decide and current.words - current.issued <= DECIDE_LEAD
        if may_decide:
            level = choose()
            if level:
                pending = Row(level, next_row[level], widths, heights)
                pending_time = cycle + GRANT_TO_READ
                if policy == "plan":
                    pending_time += PLAN_OVERHEAD - vertical_latency
                next_row[level] += 1
                backlog += cost[level]
                last_grant = cycle

        # Vertical reads, limited by the column buffer and by the write-back ahead
        if current is None and pending is not None and cycle >= pending_time and not waiting_rows:
            current = pending
            pending = None
            current.first_word = issued
            current.arrival = cycle + 1
            waiting_rows.append(current)
        if (current is not None and issued - freed < BUFFER_WORDS and cycle >= last_read + read_gap
                and readable(current, current.issued)):
            word_ready.append(cycle + vertical_latency)
            issued += 1
            last_read = cycle
            current.issued += 1
            if current.issued == current.words:
                current = None

        # Horizontal lanes: one group of pixels a cycle, no bubble between rows
        if lane_row is None and waiting_rows and waiting_rows[0].arrival <= cycle:
            lane_row = waiting_rows.popleft()
            pixel = 0
        if lane_row is not None:
            last = min(pixel + lanes, lane_row.width) - 1
            high = min(((last * STEP) >> 16) + 2, lane_row.source_width - 1)
            need = lane_row.first_word + (high >> 2) - word_base
            if need < len(word_ready) and word_ready[need] <= cycle:
                lane_cycles += 1
                backlog -= 1
                output = cycle + LANE_LATENCY
                level = lane_row.level
                if level < LEVELS:
                    slot = lane_row.row % 4
                    for position in range(pixel, last + 1):
                        if position % 4 == 3 or position == lane_row.width - 1:
                            heapq.heappush(events, (output + STORE_LATENCY, 2, level))
                            if level == 1:
                                group_a_writes[output + 1] = group_a_writes.get(output + 1, 0) | 1 << slot
                pixel = last + 1
                if pixel >= lane_row.width:
                    release = lane_row.first_word + lane_row.words
                    if level == LEVELS and lane_row.row == heights[LEVELS] - 1:
                        heapq.heappush(events, (output + OUTPUT_LATENCY, 1, 0))
                    lane_row = None
                else:
                    low = max(((pixel * STEP) >> 16) - 1, 0)
                    release = lane_row.first_word + (low >> 2)
                while freed < release:
                    freed += 1
                    word_ready.popleft()
                    word_base += 1
        cycle += 1

    return {
        "width": width,
        "height": height,
        "lanes": lanes,
        "frame": frame_end - first_accept,
        "wait": wait,
        "tail": frame_end - input_done,
        "lane_cycles": lane_cycles,
    }


def run(arguments):
    return simulate(*arguments)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--policy", default="deadline", choices=["deadline", "plan"])
    parser.add_argument("--skid", type=int, default=SKID_BEATS)
    parser.add_argument("--slack", type=int, default=SLACK)
    parser.add_argument("--sweep-height", type=int, default=1024)
    parser.add_argument("--sweep-step", type=int, default=4)
    options = parser.parse_args()

    settings = (options.policy, options.skid, options.slack)
    full = [(1024, 1024, lanes) + settings for lanes in (1, 2, 3)]
    widths = range(32, 1025, options.sweep_step)
    sweep = [(width, options.sweep_height, 2) + settings for width in widths]
    sweep.sort(key=lambda job: -job[0])
    plan = [(width, 1024, 2, "plan", options.skid, options.slack) for width in (640, 1024)]
    with Pool(options.jobs) as pool:
        plan_results = pool.map(run, plan)
        full_results = pool.map(run, full)
        sweep_results = sorted(pool.map(run, sweep, chunksize=1), key=lambda result: result["width"])

    print("Policy %s, input skid %d beats, slack %d cycles, column buffer %d words"
          % (options.policy, options.skid, options.slack, BUFFER_WORDS))
    print()
    print("1024 x 1024 frame, input at one pixel a cycle")
    print()
    print("%6s %12s %12s %8s %12s" % ("lanes", "frame", "input wait", "tail", "lane cycles"))
    for result in full_results:
        print("%6d %12d %12d %8d %12d" % (result["lanes"], result["frame"], result["wait"],
                                          result["tail"], result["lane_cycles"]))
    print()
    print("The plan's rule at two lanes (serial rows, %d cycles each added)" % PLAN_OVERHEAD)
    print()
    for result in plan_results:
        print("  %4d x 1024: input wait %d cycles, frame %d" % (result["width"], result["wait"], result["frame"]))
    print()
    print("Two lanes, widths 32 to 1024 in steps of %d, height %d"
          % (options.sweep_step, options.sweep_height))
    print()
    stalled = [result for result in sweep_results if result["wait"]]
    worst = max(sweep_results, key=lambda result: result["wait"])
    longest = max(sweep_results, key=lambda result: result["tail"])
    print("  widths with input wait   %d of %d" % (len(stalled), len(sweep_results)))
    print("  largest input wait       %d cycles (width %d)" % (worst["wait"], worst["width"]))
    print("  longest tail             %d cycles (width %d)" % (longest["tail"], longest["width"]))
    print()
    print("%6s %10s %12s %8s" % ("width", "frame", "input wait", "tail"))
    for result in sweep_results:
        if result["wait"] or result["width"] % 64 == 0 or result["width"] in (32, 36, 1020):
            print("%6d %10d %12d %8d" % (result["width"], result["frame"], result["wait"], result["tail"]))


if __name__ == "__main__":
    main()
