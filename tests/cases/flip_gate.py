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
    # Registers are crossed at their data pin only, so the cell lies on a data path.
    seen = set()
    queue = collections.deque(net for net in driver if net == args.port or net.startswith(args.port + "["))
    target = None
    while queue and target is None:
        net = queue.popleft()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        kind, pins, _ = cells[name]
        if re.match(r"AND2x\d+_", kind):
            target = name
            break
        inputs = ["D"] if "D" in pins else [pin for pin in pins if pin not in OUTPUT_PINS]
        queue.extend(pins[pin] for pin in inputs if pin in pins)
    if target is None:
        sys.exit(f"no AND2 cell lies behind {args.port}")

    # FLIP
    kind, _, match = cells[target]
    flipped = kind.replace("AND2", "OR2", 1)
    start = match.start(1)
    with open(args.output, "w") as out:
        out.write(text[:start] + flipped + text[start + len(kind):])
    print(f"{args.output}: {target} {kind} -> {flipped}, behind {args.port}")


if __name__ == "__main__":
    main()
