"""Copy a gate netlist without some output ports and without cells that hold no logic."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", default="", help="regular expression of cell names to delete")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # MODULE HEADER
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    opening = header.index("(")
    ports = [name.strip() for name in header[opening + 1:-2].split(",")]
    for port in args.remove_port:
        if port not in ports:
            sys.exit(f"port {port} is not in the module header")
        ports.remove(port)
    header = header[:opening + 1] + ",\n    ".join(ports) + ");"
    for port in args.remove_port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"port {port} has no output declaration")

    # CELLS WITHOUT LOGIC
    dropped = 0
    if args.drop_cells:
        cell = re.compile(rf"^\s*(?:{args.drop_cells})\s+\S+\s*\((?:[^;]*?)\);\s*\n", re.M)
        body, dropped = cell.subn("", body)

    with open(args.output, "w") as out:
        out.write(header + body)
    print(f"{args.output}: ports removed {len(args.remove_port)}, cells dropped {dropped}")


if __name__ == "__main__":
    main()
