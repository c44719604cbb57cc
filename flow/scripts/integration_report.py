"""Sign-off figures of the integration notes, read from the command's own report.

Prints the verdict line and, for the checks whose figures doc/integration.rst quotes (clocks, slack,
ir, power), every item as the report gives it, and then the mean clock arrivals of the port skew
items for each clock and corner. Fails when the report, one of those checks or a mean is missing.
Usage: python3 integration_report.py build/signoff/asrc/report.json
"""
import json
import re
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/asrc/report.json"
    with open(path) as file:
        report = json.load(file)
    print(f"report: {path}")
    print(f"verdict: {report.get('verdict')}")
    checks = report.get("checks")
    if not checks:
        sys.exit("the report holds no checks")
    if isinstance(checks, dict):
        checks = [dict(value, name=name) for name, value in checks.items()]
    wanted = ("clocks", "slack", "ir", "power")
    found = {}
    for check in checks:
        name = check.get("name") or check.get("check")
        if name in wanted:
            found[name] = check
    missing = [name for name in wanted if name not in found]
    if missing:
        sys.exit(f"the report has no check {', '.join(missing)}")
    means = {}
    for name in wanted:
        check = found[name]
        print(f"\n{name}: {check.get('status', check.get('verdict'))}")
        for item in check.get("items", []):
            text = item if isinstance(item, str) else " ".join(
                str(item.get(key)) for key in ("status", "name", "text", "value", "detail") if item.get(key))
            print(f"  {text}")
            match = re.search(r"port_skew/(\w+)/(\w+)/(\w+)\b.*?mean (-?[0-9.]+)", text)
            if match:
                means[(match.group(1), match.group(3), match.group(2))] = float(match.group(4)) * 1000
    if not means:
        sys.exit("no mean clock arrival in the port skew items")
    print("\nmean clock arrival at the port registers (ps):")
    for (mode, clock, corner), value in sorted(means.items()):
        print(f"  {mode} {clock} {corner}: {value:.1f}")


if __name__ == "__main__":
    main()
