"""Print the figures of an eqcheck report in one line."""
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit(f"no report: {error}")

comparison = report.get("comparison", {})
counted = report.get("counted", {})
resources = report.get("resources", {})
stores = counted.get("stores", [0, 0])
print(f"{report.get('verdict')}: {comparison.get('compare_points_compared', 0)} of "
      f"{comparison.get('compare_points_comparable', 0)} points compared "
      f"({counted.get('outputs_compared', 0)} outputs, {counted.get('box_pins_compared', 0)} box pins), "
      f"registers {stores[0]} in the reference and {stores[1]} in the netlist, "
      f"{resources.get('wall_s', 0):.0f} s, hints: {report.get('hints')}")
