#!/usr/bin/env python3
"""Worst FF hold endpoints of one stage read against another's, endpoint by endpoint.

Reads two files written by write_hold_endpoints (flow/scripts/corners.tcl),
for example build/pd/reports/5_1_grt_hold_ff.txt (global route) and
build/pd/reports/5_3_eco_round1_before_hold_ff.txt (routed wires), and
prints for the LATER file's worst endpoints the slack, data arrival and
capture clock arrival in both, and what moved: a change of slack is the
change of data arrival less the change of capture clock arrival.
An optional third argument, a file of 'instance clock_net' lines, names the
launching register's clock net, so that chain neighbours on different clock
leaves can be told apart.

Usage: hold_compare.py EARLIER LATER [LAUNCH_NETS] [COUNT]
Fails on an unparsed line or an empty file.
"""
import re
import sys

LINE = re.compile(r"(-?\d+\.\d) (-?\d+\.\d) (-?\d+\.\d|-) (\S+) (\S+) (\S+)")


def read(path):
    rows = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            m = LINE.fullmatch(line)
            if not m:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            slack, arrival, capture, net, endpoint, startpoint = m.groups()
            rows[endpoint] = {
                "slack": float(slack), "arrival": float(arrival),
                "capture": None if capture == "-" else float(capture),
                "net": net, "start": startpoint,
            }
    if not rows:
        raise ValueError(f"{path}: no endpoints")
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0]


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    try:
        earlier = read(argv[1])
        later = read(argv[2])
        launch = {}
        count = 20
        for extra in argv[3:]:
            if extra.isdigit():
                count = int(extra)
                continue
            with open(extra) as f:
                for number, line in enumerate(f, 1):
                    fields = line.split()
                    if len(fields) != 2:
                        raise ValueError(f"{extra}:{number}: unparsed line: {line.rstrip()}")
                    launch[fields[0]] = fields[1]
    except (OSError, ValueError) as error:
        print(f"hold_compare: {error}")
        print("hold_compare: FAIL")
        return 1
    worst = sorted(later.items(), key=lambda item: item[1]["slack"])[:count]
    print(f"{'later':>6} {'earlier':>7} {'d_slack':>7} {'d_data':>7} {'d_clock':>7}  pin  kind  leaves  endpoint")
    moved = {"data": 0.0, "clock": 0.0, "n": 0}
    for endpoint, row in worst:
        pin = endpoint.rsplit("/", 1)[-1]
        start_inst = instance(row["start"])
        launch_net = launch.get(start_inst)
        leaves = "-" if launch_net is None or row["net"] == "-" else (
            "same" if launch_net == row["net"] else "differ")
        if endpoint in earlier:
            before = earlier[endpoint]
            d_slack = row["slack"] - before["slack"]
            d_data = row["arrival"] - before["arrival"]
            d_clock = (row["capture"] - before["capture"]
                       if row["capture"] is not None and before["capture"] is not None else None)
            moved["data"] += d_data
            moved["clock"] += d_clock or 0.0
            moved["n"] += 1
            print(f"{row['slack']:6.1f} {before['slack']:7.1f} {d_slack:+7.1f} {d_data:+7.1f} "
                  f"{'-' if d_clock is None else format(d_clock, '+7.1f'):>7}  {pin:4s} "
                  f"{'scan' if pin == 'SI' else 'data':5s} {leaves:6s}  {endpoint}")
        else:
            print(f"{row['slack']:6.1f} {'-':>7} {'-':>7} {'-':>7} {'-':>7}  {pin:4s} "
                  f"{'scan' if pin == 'SI' else 'data':5s} {leaves:6s}  {endpoint} (not among the earlier file's)")
    if moved["n"]:
        print(f"mean over {moved['n']} endpoints found in both: data arrival {moved['data'] / moved['n']:+.1f} ps, "
              f"capture clock {moved['clock'] / moved['n']:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
