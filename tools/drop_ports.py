"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, count = re.subn(r"\b%s\b\s*,?\s*" % re.escape(port), "", header)
    if count != 1:
        sys.exit("drop_ports: %s is not a port of the netlist" % port)
    body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
    if count != 1:
        sys.exit("drop_ports: %s has no output declaration" % port)
header = re.sub(r",\s*\)", ")", header)
open(target, "w").write(header + body)
