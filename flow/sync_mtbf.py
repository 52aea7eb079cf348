#!/usr/bin/env python3
"""MTBF estimates of the synchronizers from the first-to-second stage setup slack at SS."""
import argparse
import csv
import math
import sys

YEAR_S = 365.25 * 24 * 3600
UNCERTAINTY_PS = 28.0
DIES_PER_BLOCK = 8

# The kit gives no metastability figures. tau is 12 ps and the window 40 ps for LVT (specification,
# Synchronizer MTBF). Both scale with the threshold's INVx1 delay at SS, RVT 5/4 of LVT; SLVT, at 5/6,
# keeps LVT's window.
TAU_PS = {"L": 12.0, "R": 15.0, "SL": 10.0}
WINDOW_PS = {"L": 40.0, "R": 50.0, "SL": 40.0}

# SYNCHRONIZERS
# Name, instance prefix and source rate: fab levels and the resets change at most once a clk_fab cycle,
# the core's outputs once a core cycle.
GROUPS = [
    ("enable", "u_cdc.u_enable_sync.", "fab"),
    ("BASE_TAG", "u_cdc.u_base_tag_sync.", "fab"),
    ("clear request", "u_cdc.u_clear_req_sync.", "fab"),
    ("core reset", "u_core_reset.", "fab"),
    ("clear acknowledge", "u_cdc.u_clear_ack_sync.", "core"),
    ("Gray counts", "u_cdc.u_count_sync.", "core"),
    ("status, ERROR_INFO included", "u_cdc.u_status_sync.", "core"),
    ("core in reset", "u_cdc.u_in_reset_sync.", "core"),
    ("fab reset", "u_fab_reset.", "core"),
]


def threshold(cell):
    return cell.rsplit("_", 1)[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="list written by flow/sync_timing.tcl")
    parser.add_argument("--core-period-ps", type=float, required=True)
    parser.add_argument("--fab-period-ps", type=float, default=2500.0)
    parser.add_argument("--target-years", type=float, default=1000.0)
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.report), delimiter="\t"))
    if not rows:
        sys.exit("no synchronizer in the report")
    bad = [row["first"] for row in rows if row["slack_ps"] in ("-", "unconstrained")]
    if bad:
        sys.exit(f"no timed path from the first stage to the second: {' '.join(bad)}")
    unknown = [row["first"] for row in rows if not any(row["first"].startswith(p) for _, p, _ in GROUPS)]
    if unknown:
        sys.exit(f"synchronizer of no known group: {' '.join(unknown)}")

    frequency = {"core": 1e12 / args.core_period_ps, "fab": 1e12 / args.fab_period_ps}
    capture = {"fab": "core", "core": "fab"}
    die_rates = []   # (rate at the assumed tau, t_r, tau) of each clk_core bit

    print("| Synchronizer | Bits | First stage | Second stage | t_r ps | tau ps | T_w ps | MTBF a bit, years |")
    print("|---|---|---|---|---|---|---|---|")
    for name, prefix, source in GROUPS:
        members = [row for row in rows if row["first"].startswith(prefix)]
        if not members:
            sys.exit(f"no first stage of {name} ({prefix}*)")
        worst = None
        for row in members:
            cell = row["first_cell"]
            if threshold(cell) not in TAU_PS:
                sys.exit(f"first stage {row['first']} is a {cell}, of no known threshold")
            t_r = float(row["slack_ps"]) + UNCERTAINTY_PS
            tau = TAU_PS[threshold(cell)]
            t_w = WINDOW_PS[threshold(cell)]
            f_clk = frequency[capture[source]]
            f_data = frequency[source]
            exponent = t_r / tau
            log_mtbf = exponent - math.log(t_w * 1e-12 * f_clk * f_data)
            if capture[source] == "core":
                die_rates.append((t_r, tau, t_w * 1e-12 * f_clk * f_data))
            if worst is None or log_mtbf < worst[0]:
                worst = (log_mtbf, row, t_r, tau, t_w)
        log_mtbf, row, t_r, tau, t_w = worst
        years = math.exp(log_mtbf) / YEAR_S if log_mtbf < 700 else float("inf")
        cells = sorted({r["first_cell"] for r in members})
        seconds = sorted({r["second_cell"] for r in members})
        text = f"{years:.1e}" if years < 1e60 else "over 1e60"
        print(f"| {name} | {len(members)} | {' '.join(cells)} | {' '.join(seconds)} | {t_r:.1f} | {tau:.0f} | {t_w:.0f} | {text} |")

    # DIE
    # Every clk_core bit of the eight blocks; the tau that gives the target scales every threshold's tau alike.
    def die_mtbf_years(scale):
        rate = sum(DIES_PER_BLOCK * w / math.exp(t_r / (tau * scale)) for t_r, tau, w in die_rates)
        return 1.0 / rate / YEAR_S

    low, high = 0.5, 5.0
    for _ in range(200):
        middle = (low + high) / 2
        if die_mtbf_years(middle) > args.target_years:
            low = middle
        else:
            high = middle
    print()
    print(f"clk_core bits a block: {len(die_rates)}, a die: {DIES_PER_BLOCK * len(die_rates)}")
    print(f"die MTBF at the assumed tau: {die_mtbf_years(1.0):.2e} years")
    print(f"the die falls to {args.target_years:g} years with every tau {low:.3f} times the assumed one "
          f"(LVT {TAU_PS['L'] * low:.1f} ps, RVT {TAU_PS['R'] * low:.1f} ps, SLVT {TAU_PS['SL'] * low:.1f} ps)")


if __name__ == "__main__":
    main()
