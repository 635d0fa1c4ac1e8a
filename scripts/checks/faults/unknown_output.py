# Bad input for xcheck_netlist: an unknown at the buffer of an output port, or one flop's reset cut
import re
import sys

source, target, how, name = sys.argv[1:5]
text = open(source).read()
if how == "unknown":
    pattern, value = rf"(\.A\()[^()]*(\)\s*,\s*\.X\({re.escape(name)}\))", "1'bx"
elif how == "reset":
    pattern, value = rf"(?<=\s)(\\?{re.escape(name)}\s*\([^;]*?\.RESET_B\()[^)]*(\))", "1'b1"
else:
    sys.exit(f"unknown fault {how}, expected unknown or reset")
text, count = re.subn(pattern, rf"\g<1>{value}\g<2>", text)
if count != 1:
    sys.exit(f"{count} connections match {name}, expected one")
open(target, "w").write(text)
print(f"{how}: {name} tied to {value}")
