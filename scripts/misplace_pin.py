"""Copy a DEF with its first spine pin moved from the south edge to the north edge."""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
top = int(die.group(4))
pin = re.search(r"- spine_\S+ \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ;", text)
if not pin:
    sys.exit("misplace_pin: no spine pin on the south edge")
x, y = pin.group(1), int(pin.group(2))
moved = pin.group(0).replace("( %s %d ) N ;" % (x, y), "( %s %d ) S ;" % (x, top - y))
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
