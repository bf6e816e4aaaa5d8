#!/usr/bin/env python3
"""Worst SS setup endpoints of one build read against another's, endpoint by endpoint.

Reads two files written by write_setup_endpoints (scripts/setup_endpoints.tcl)
and prints, for the LATER file's worst endpoints, the slack in both and what
moved: the data arrival, the capture and launch clock arrivals, and the
length of the scan link that the launching register's output also drives
(um, '-' for none) in both builds. Then the means over the endpoints found
in both, and the same for the endpoints whose launching register drives a
scan link more than LONG um long (default 20) in the later build.

Usage: setup_compare.py EARLIER LATER [COUNT] [LONG]
Fails on an unparsed line or an empty file.
"""
import re
import sys

NUMBER = r"(-?\d+\.\d|-)"
LINE = re.compile(rf"(-?\d+\.\d) (-?\d+\.\d) {NUMBER} {NUMBER} {NUMBER} (\S+) (\S+) (\S+)")


def value(text):
    return None if text == "-" else float(text)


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
            slack, arrival, capture, launch, link, net, endpoint, start = m.groups()
            rows[endpoint] = {
                "slack": float(slack), "arrival": float(arrival), "capture": value(capture),
                "launch": value(launch), "link": value(link), "start": start,
            }
    if not rows:
        raise ValueError(f"{path}: no endpoints")
    return rows


def difference(later, earlier, key):
    if later[key] is None or earlier[key] is None:
        return None
    return later[key] - earlier[key]


def shown(number, width=7):
    return f"{'-':>{width}}" if number is None else f"{number:+{width}.1f}"


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    try:
        earlier = read(argv[1])
        later = read(argv[2])
        count = int(argv[3]) if len(argv) > 3 else 20
        long_link = float(argv[4]) if len(argv) > 4 else 20.0
    except (OSError, ValueError) as error:
        print(f"setup_compare: {error}")
        print("setup_compare: FAIL")
        return 1
    print(f"{'later':>6} {'earlier':>7} {'d_slack':>7} {'d_data':>7} {'d_capt':>7} {'d_launch':>8} "
          f"{'link_e':>6} {'link_l':>6}  endpoint <- startpoint")
    worst = sorted(later.items(), key=lambda item: item[1]["slack"])
    sums = {"all": [0, 0.0, 0.0, 0.0, 0.0], "long": [0, 0.0, 0.0, 0.0, 0.0]}
    for index, (endpoint, row) in enumerate(worst):
        before = earlier.get(endpoint)
        if before is not None:
            moves = [row["slack"] - before["slack"], row["arrival"] - before["arrival"],
                     difference(row, before, "capture"), difference(row, before, "launch")]
            groups = ["all"] + (["long"] if row["link"] is not None and row["link"] > long_link else [])
            for group in groups:
                sums[group][0] += 1
                for position, move in enumerate(moves, 1):
                    sums[group][position] += move or 0.0
        if index >= count:
            continue
        link_before = "-" if before is None or before["link"] is None else f"{before['link']:.0f}"
        link_after = "-" if row["link"] is None else f"{row['link']:.0f}"
        if before is None:
            print(f"{row['slack']:6.1f} {'-':>7} {'-':>7} {'-':>7} {'-':>7} {'-':>8} {'-':>6} {link_after:>6}  "
                  f"{endpoint} <- {row['start']} (not among the earlier file's)")
        else:
            print(f"{row['slack']:6.1f} {before['slack']:7.1f} {shown(moves[0])} {shown(moves[1])} "
                  f"{shown(moves[2])} {shown(moves[3], 8)} {link_before:>6} {link_after:>6}  "
                  f"{endpoint} <- {row['start']}")
    for group, label in (("all", "all endpoints"), ("long", f"launching register on a scan link over {long_link:.0f} um")):
        n, d_slack, d_data, d_capture, d_launch = sums[group]
        if n:
            print(f"mean over {n} endpoints found in both ({label}): slack {d_slack / n:+.1f} ps, "
                  f"data arrival {d_data / n:+.1f} ps, capture clock {d_capture / n:+.1f} ps, "
                  f"launch clock {d_launch / n:+.1f} ps")
        else:
            print(f"no endpoints found in both ({label})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
