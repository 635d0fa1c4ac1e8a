# Bad constraints for sram_lead: one capture register's read path made false, or the derates left out
import shutil
import sys
from pathlib import Path

source, target, how = sys.argv[1:4]
Path(target).mkdir(parents=True, exist_ok=True)
for mode in ("func", "shift"):
    shutil.copy(Path(source) / f"pyr_top_{mode}.sdc", Path(target) / f"pyr_top_{mode}.sdc")

func = Path(target) / "pyr_top_func.sdc"
lines = func.read_text().splitlines()
if how == "false_path":
    register = sys.argv[4]
    lines += ["", "# Fault: one capture register untimed", f"set_false_path -to [get_pins {{{register}/D}}]"]
elif how == "no_derate":
    kept = [line for line in lines if not line.lstrip().startswith("set_timing_derate")]
    if len(kept) == len(lines):
        sys.exit(f"{func} sets no derate")
    lines = kept
else:
    sys.exit(f"unknown fault {how}, expected false_path or no_derate")
func.write_text("\n".join(lines) + "\n")
print(f"{how}: {func}")
