"""Short excerpt of a sign-off report.json for runs/reports: one line per check, the text of
each item that did not pass, the setup and hold slack items and the figures. Usage: report_excerpt.py REPORT RUN [NOTE]"""
import json
import sys

KEY_FIGURES = ["synth_cells", "placed_cells", "cell_area_um2", "utilisation_pct", "setup_slack_ns", "hold_slack_ns",
               "port_skew_ns", "clock_latency_ns", "clock_skew_ns", "power_mw", "ir_drop_pct", "drc_violations",
               "router_violations", "lines_percent", "branches_percent", "mutants_percent",
               "control_mutants_percent", "bench_head_cycles"]


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    report = json.load(open(sys.argv[1]))
    run = sys.argv[2]
    checks = report["checks"]
    if isinstance(checks, dict):
        checks = [dict(name=name, **body) for name, body in checks.items()]
    if not checks:
        raise SystemExit(f"{sys.argv[1]}: no checks")
    print(f"Excerpt of sign-off's report.json for {run}, written by flow/report_excerpt.py:")
    print("one line per check, each item that did not pass, the setup and hold slacks and the main figures.")
    if len(sys.argv) > 3:
        print(sys.argv[3])
    print()
    for check in checks:
        status = check.get("status")
        if status is None:
            raise SystemExit(f"check {check.get('name')} has no status")
        label = {"pass": "PASS", "fail": "FAIL", "n/a": "N/A", "na": "N/A", "error": "ERROR"}.get(status.lower(), status.upper())
        print(f"{label:<6}{check['name']}")
        for item in check.get("items", []):
            slack = check["name"] == "slack" and item.get("name", "").split("/")[0] in ("setup", "hold")
            if item.get("status") != "pass" or slack:
                print(f"      {item.get('name')}: {item.get('text', '')}")
    print()
    figures = report.get("figures", {})
    for name in KEY_FIGURES:
        if name in figures:
            body = figures[name]
            value = body["value"] if isinstance(body, dict) else body
            print(f"figure {name}: {value:.6g}" if isinstance(value, (int, float)) else f"figure {name}: {value}")
    print(f"verdict: {report.get('verdict')}")


if __name__ == "__main__":
    main()
