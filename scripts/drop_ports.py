#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py
# Turn netlist output ports into internal wires
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.module), text, re.S)
    if not header:
        sys.exit("drop_ports: no module %s in %s" % (args.module, args.netlist))
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit("drop_ports: %s has no port %s" % (args.module, port))
        names.remove(port)
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        body, count = declaration.subn(r"wire \1%s;" % port, body)
        if count != 1:
            sys.exit("drop_ports: %s is not declared once as an output" % port)

    ports = ",\n    ".join(names)
    result = (text[:header.start()] + "module %s (%s);" % (args.module, ports)
              + body + text[body_end:])
    open(args.output, "w").write(result)


if __name__ == "__main__":
    main()
