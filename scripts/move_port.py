"""Copy a DEF with one port moved to the south edge of the die, at its own x."""
import re
import sys

source, port, target = sys.argv[1:]
text = open(source).read()
pin = re.search(r"- %s \+ NET [^;]*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ -?\d+ \)\s*"
                r"\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ;" % re.escape(port), text)
if not pin:
    sys.exit("move_port: no port %s with an upright shape" % port)
low, x, y = int(pin.group(1)), pin.group(2), pin.group(3)
moved = pin.group(0).replace("( %s %s ) N ;" % (x, y), "( %s %d ) N ;" % (x, -low))
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
