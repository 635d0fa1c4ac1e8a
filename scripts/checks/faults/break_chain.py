# Bad input for scan_shift: ties one flop's scan input low, or every clock gate's test enable
import re
import sys

source, target, what = sys.argv[1:4]
text = open(source).read()
if what == "gate":
    text, count = re.subn(r"(sg13g2_slgcp_1\s[^;]*?\.SCE\()[^)]*\)", r"\g<1>1'b0)", text)
else:
    instance = re.escape(what)
    text, count = re.subn(rf"(\\?{instance}\s*\([^;]*?\.SCD\()[^)]*\)", r"\g<1>1'b0)", text)
if count == 0:
    sys.exit(f"nothing matches {what}")
open(target, "w").write(text)
print(f"{count} connections tied low")
