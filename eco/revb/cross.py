# One revision's bench on the other revision's RTL: its design description, and the check of sign-off's verdict
import json
import sys


def design(source, old, new):
    with open(source) as f:
        described = json.load(f)

    def moved(path):
        if path == old or path.startswith(old + "/"):
            return new + path[len(old):]
        return path

    # The bench's own files stay, only the RTL and its include folders move
    described["files"] = [moved(name) for name in described["files"]]
    described["inc"] = [moved(folder) for folder in described["inc"]]
    bench = described["bench"]
    bench["inc"] = [moved(folder) for folder in bench["inc"]]
    json.dump(described, sys.stdout, indent=2)
    print()


def check(report_path, status, expected):
    failures = []
    try:
        with open(report_path) as f:
            report = json.load(f)
        checks = report["checks"]
        verdict = report["verdict"]
        design_status = checks["design"]["status"]
        bench = checks["bench"]
        runs = {item["name"]: item["status"] for item in bench["items"] if item["name"].startswith("run/")}
        others = {item["name"]: item["status"] for item in bench["items"] if not item["name"].startswith("run/")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL: cannot read %s (%s)" % (report_path, error))
        return 1

    # The design must stand, so that the bench is what fails
    if status != "1":
        failures.append("sign-off exited with %s, expected 1" % status)
    if verdict != "FAIL":
        failures.append("verdict %s, expected FAIL" % verdict)
    if design_status != "pass":
        failures.append("design check %s, expected pass" % design_status)
    if bench["status"] != "fail":
        failures.append("bench check %s, expected fail" % bench["status"])

    # Exactly the expected runs fail
    wanted = []
    for test in expected:
        named = [name for name in runs if name == "run/test=" + test or name.startswith("run/test=%s," % test)]
        if len(named) != 1:
            failures.append("%d runs named test=%s" % (len(named), test))
        wanted += named
    if len(runs) <= len(wanted):
        failures.append("only %d runs in the report" % len(runs))
    for name, result in sorted(runs.items()):
        if name in wanted and result != "fail":
            failures.append("%s: %s, expected fail" % (name, result))
        if name not in wanted and result != "pass":
            failures.append("%s: %s, expected pass" % (name, result))
    for name, result in sorted(others.items()):
        if result != "pass":
            failures.append("bench item %s: %s, expected pass" % (name, result))

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("PASS: %s fail%s, the other %d runs pass"
          % (" and ".join(wanted), "s" if len(wanted) == 1 else "", len(runs) - len(wanted)))
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "design":
        design(sys.argv[2], sys.argv[3], sys.argv[4])
        return 0
    if len(sys.argv) >= 5 and sys.argv[1] == "check":
        return check(sys.argv[2], sys.argv[3], sys.argv[4:])
    print("usage: cross.py design DESIGN_JSON OLD_RTL NEW_RTL | cross.py check REPORT_JSON STATUS TEST...")
    return 2


if __name__ == "__main__":
    sys.exit(main())
