"""Copy a gate netlist with the asynchronous clear taken off one register, or put on another."""
import argparse
import re
import sys

CLEARED_CELL = "DFFASRHQNx1_ASAP7_75t_R"
STATEMENT = re.compile(r"^(\s*)(\w+)(\s+)\\(\S+)(\s*)\((.*)\)\s*$", re.S)


def find(statements, register):
    """Statement index and match of the one instance of REGISTER"""
    found = []
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        # The layout names a tie cell after the flop that it serves, so tie cells are passed by.
        if match and match.group(4).split("$", 1)[0] == register and not match.group(2).startswith("TIE"):
            found.append((index, match))
    if len(found) != 1:
        sys.exit(f"edit_clears.py: {len(found)} instances of register {register}")
    return found[0]


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", connections)
    return match.group(1) if match else None


def statement_text(match, cell, connections):
    return f"{match.group(1)}{cell}{match.group(3)}\\{match.group(4)}{match.group(5)}({connections})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop", metavar="REGISTER", help="its clear and set tied inactive")
    parser.add_argument("--add", metavar="REGISTER:SOURCE", help="cleared from an output of register SOURCE, of either polarity, since the listing reads no function")
    args = parser.parse_args()

    statements = open(args.netlist).read().split(";")
    tie = None
    for statement in statements:
        match = re.match(r"^\s*TIEHI\w*\s+\S+\s*\(\s*\.H\s*\(\s*([^()]*?)\s*\)\s*\)\s*$", statement)
        if match:
            tie = match.group(1)
            break
    if tie is None:
        sys.exit("edit_clears.py: no tie-high cell")

    if args.drop:
        index, match = find(statements, args.drop)
        connections = re.sub(r"\.(RESETN|SETN)\s*\([^()]*\)", lambda pin: f".{pin.group(1)}({tie})", match.group(6))
        if connections == match.group(6):
            sys.exit(f"edit_clears.py: {args.drop} has no clear or set pin")
        statements[index] = statement_text(match, match.group(2), connections)

    if args.add:
        register, source = args.add.split(":")
        _, source_match = find(statements, source)
        source_net = pin_net(source_match.group(6), "QN") or pin_net(source_match.group(6), "Q")
        index, match = find(statements, register)
        pins = {pin: pin_net(match.group(6), pin) for pin in ("CLK", "D", "QN")}
        if source_net is None or None in pins.values():
            sys.exit(f"edit_clears.py: {register} needs CLK, D and QN, and {source} an output")
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        connections += f", .RESETN({source_net}), .SETN({tie})"
        statements[index] = statement_text(match, CLEARED_CELL, connections)

    with open(args.output, "w") as output:
        output.write(";".join(statements))


if __name__ == "__main__":
    main()
