#!/usr/bin/env python3
"""Sort the failing endpoints of a summary timing report into the classes of the run records."""
import argparse
import re
import sys
from collections import OrderedDict

# first match wins; patterns are tried on "startpoint endpoint"
CLASSES = [
    ("scan_in feeds", r"^scan_in"),
    ("port paths", r"^(fill_|root_|cc_|pp_|h[a-z]+|rst|scan_en)\S*\s|\s(fill_ready|root_ready|cc_valid|cc_data|pp_valid|pp_data|hreadyout|hrdata|hresp|scan_out)\S*$"),
    ("macro read paths", r"u_ram/|u_node_store\.|u_pair_stack\."),
    ("pair-test datapath", r"\su_pair_test\."),
    ("decision and queues", r"\s(d_|p_|u_cc_queue|u_pp_queue|in_flight|cc_space|pp_space|ev_|busy)"),
    ("context table and issue pick", r"\su_context_table\.|\sroot_ready|\sroot_taken|\sissue"),
    ("mergers and fill broadcast", r"u_cc_merge|u_pp_merge|u_fill_broadcast|u_root_dispatch"),
]


def endpoints(path):
    rows = []
    started = False
    with open(path) as report:
        for line in report:
            if line.startswith("----"):
                started = True
                continue
            if not started or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "No":
                continue
            if len(fields) < 3:
                sys.exit(f"unparsed line in {path}: {line.rstrip()}")
            try:
                slack = float(fields[-1])
            except ValueError:
                sys.exit(f"unparsed slack in {path}: {line.rstrip()}")
            start = fields[0].split("/")[0]
            end = re.sub(r" \(.*?\)", "", " ".join(fields[1:-1])).split()
            end = end[-1].split("/")[0] if end else ""
            rows.append((start, end, slack))
    if not started:
        sys.exit(f"no summary table in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    counts = OrderedDict((name, [0, 0.0, 0.0]) for name, _ in CLASSES)
    counts["other"] = [0, 0.0, 0.0]
    for start, end, slack in endpoints(args.report):
        text = f"{start} {end}"
        name = next((name for name, pattern in CLASSES if re.search(pattern, text)), "other")
        entry = counts[name]
        entry[0] += 1
        entry[1] = min(entry[1], slack)
        entry[2] += slack
    print(f"{'class':32} {'endpoints':>9} {'worst_ps':>9} {'total_ps':>10}")
    for name, (count, worst, total) in counts.items():
        print(f"{name:32} {count:9d} {worst:9.1f} {total:10.1f}")


if __name__ == "__main__":
    main()
