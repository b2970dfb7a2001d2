# ==============================================================================
# remove_port.py
# Turns an output port of a netlist into a wire
# ==============================================================================

import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()

header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if header is None:
    sys.exit("remove_port: module %s not found in %s" % (top, source))
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit("remove_port: %s is no port of %s" % (port, top))
ports.remove(port)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
text, count = declaration.subn(r"\1wire\2", text, count=1)
if count != 1:
    sys.exit("remove_port: no output declaration of %s" % port)

open(target, "w").write(text)
