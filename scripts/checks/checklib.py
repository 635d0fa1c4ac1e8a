# Common pieces of the project's own layout and netlist checks
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
RESULTS = Path("build/pyr_top/results")
FINAL = Path("build/pyr_top/eco")
FINAL_B = Path("build/pyr_top_b/final")
PARASITICS = Path("build/signoff/pyr_top/parasitics")
CONSTRAINTS = Path("flow/constraints")
MODES = ("func", "shift")

# Liberty views by corner, standard cells first
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C"),
    "typical": ("sg13g2_stdcell_typ_1p20V_25C", "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C"),
}


class CannotRun(Exception):
    pass


class Check:
    """Collects findings and prints the one summary line."""

    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def run(self, body):
        try:
            figure = body(self)
        except CannotRun as error:
            print(f"ERROR {error}")
            print(f"CHECK {self.name} FAIL cannot run")
            sys.exit(2)
        except Exception as error:
            print(f"ERROR {type(error).__name__}: {error}")
            print(f"CHECK {self.name} FAIL cannot run")
            sys.exit(2)
        verdict = "FAIL" if self.failures else "PASS"
        print(f"CHECK {self.name} {verdict} {figure}")
        sys.exit(1 if self.failures else 0)


def pdk():
    root = os.environ.get("PDK_ROOT")
    if not root or not Path(root, "ihp-sg13g2").is_dir():
        raise CannotRun("PDK_ROOT does not hold ihp-sg13g2")
    return Path(root, "ihp-sg13g2")


def liberty(corner):
    cells, sram = CORNERS[corner]
    refs = pdk() / "libs.ref"
    files = [refs / "sg13g2_stdcell/lib" / f"{cells}.lib", refs / "sg13g2_sram/lib" / f"{sram}.lib"]
    for path in files:
        need(path)
    return files


def need(path, what="input"):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"missing {what}: {path}")
    return path


def spef(folder, corner):
    """The one SPEF of a corner in signoff's parasitics folder (slow_1p08V_125C.spef and so on)."""
    key = {"slow": "slow", "typical": "typ", "fast": "fast"}[corner]
    found = sorted(Path(folder).glob(f"{key}*.spef"))
    if len(found) != 1:
        raise CannotRun(f"expected one {key}*.spef in {folder}, found {len(found)}")
    return need(found[0], "parasitics")


def sdc(folder, mode):
    return need(Path(folder) / f"pyr_top_{mode}.sdc", "constraints")


def clock_path_limit(path):
    """The set_max_transition -clock_path value of an SDC, in ns."""
    limits = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["set_max_transition"] and "-clock_path" in words:
            numbers = [word for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", word)]
            if len(numbers) != 1:
                raise CannotRun(f"{path}: unreadable line: {line.strip()}")
            limits.append(float(numbers[0]))
    if not limits:
        raise CannotRun(f"{path} sets no set_max_transition -clock_path")
    return min(limits)


def openroad(script, env, log, timeout=1800, threads=1):
    """Runs one OpenROAD session; its TSV must end with the line 'end'."""
    full = dict(os.environ)
    # Every reader but the flow holds scan_en and scan_mode by case analysis.
    full.pop("PYR_TEST_FREE", None)
    full.update({key: str(value) for key, value in env.items()})
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, env=full, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CannotRun("openroad is not installed")
    if result.returncode != 0:
        raise CannotRun(f"openroad exited with {result.returncode}, see {log}")
    errors = [line for line in Path(log).read_text().splitlines() if line.startswith("[ERROR")]
    if errors:
        raise CannotRun(f"{errors[0]} (see {log})")


def read_tsv(path, fields):
    """Rows of a TSV that a session wrote. fields maps each record type to its column count."""
    path = need(path, "session output")
    rows = {kind: [] for kind in fields}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        columns = line.split("\t")
        if columns == ["end"]:
            ended = True
            continue
        if ended or columns[0] not in fields or len(columns) != fields[columns[0]]:
            raise CannotRun(f"{path}:{number}: unparsed line: {line[:120]}")
        rows[columns[0]].append(columns[1:])
    if not ended:
        raise CannotRun(f"{path} has no end line, so the session stopped early")
    return rows


def at_root():
    if not Path("design.json").is_file() or not Path("flow/constraints").is_dir():
        raise CannotRun("run from the project's root")
