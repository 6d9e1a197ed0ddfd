"""Copy a gate netlist with one two-input AND cell turned into the OR cell of the same drive."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", required=True, help="output port whose fan-in holds the cell")
    parser.add_argument("--registers", type=int, default=1,
                        help="registers that the search may cross from the port (default 1: the port's own)")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # CELLS AND NETS
    cells = {}
    driver = {}
    instance = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(\s*(\..*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        kind, name = match.group(1), match.group(2)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        cells[name] = (kind, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # NEAREST AND2 BEHIND THE PORT
    # Registers are crossed at their data pin only, so the cell lies on a data path, and at most
    # --registers of them, so that the flip shows at the port within a few cycles of a reset. Deeper
    # behind a port whose change waits for a received flit, the difference lies beyond what a bounded
    # search from the reset reaches, and the check ends undecided.
    seen = set()
    queue = collections.deque((net, 0) for net in driver if net == args.port or net.startswith(args.port + "["))
    target = None
    while queue and target is None:
        net, crossed = queue.popleft()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        kind, pins, _ = cells[name]
        if re.match(r"AND2x\d+_", kind):
            target = name
            break
        if "D" in pins:
            if crossed == args.registers:
                continue
            queue.append((pins["D"], crossed + 1))
        else:
            queue.extend((pins[pin], crossed) for pin in pins if pin not in OUTPUT_PINS)
    if target is None:
        sys.exit(f"no AND2 cell lies behind {args.port} within {args.registers} register(s)")

    # FLIP
    kind, _, match = cells[target]
    flipped = kind.replace("AND2", "OR2", 1)
    start = match.start(1)
    with open(args.output, "w") as out:
        out.write(text[:start] + flipped + text[start + len(kind):])
    print(f"{args.output}: {target} {kind} -> {flipped}, behind {args.port}")


if __name__ == "__main__":
    main()
