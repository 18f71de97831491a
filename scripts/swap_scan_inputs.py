"""Copy a netlist with the scan inputs of two neighbouring flops of chain 1 swapped."""
import re
import sys

netlist, chains, target = sys.argv[1:]
order = [line.split(None, 1)[1].strip().replace("\\", "") for line in open(chains) if line.startswith("1 ")]
if len(order) < 200:
    sys.exit("swap_scan_inputs: chain 1 has %d flops" % len(order))
text = open(netlist).read()


def scan_input(name):
    found = re.search(r"\\%s\s+\([^;]*?\.SI\(([^()]+)\)\);" % re.escape(name), text)
    if not found:
        sys.exit("swap_scan_inputs: no scan flop %s" % name)
    return found


first, second = scan_input(order[100]), scan_input(order[101])
print("swapped the scan inputs of %s (%s) and %s (%s)" % (order[100], first.group(1), order[101], second.group(1)))
edits = sorted([(first, second.group(1)), (second, first.group(1))], key=lambda edit: edit[0].start(1))
for found, net in reversed(edits):
    text = text[:found.start(1)] + net + text[found.end(1):]
open(target, "w").write(text)
