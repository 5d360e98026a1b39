#!/usr/bin/env python3
"""Sort the failing endpoints of a summary timing report into the classes of the run records."""
import argparse
import re
import sys
from collections import OrderedDict

# first match wins; patterns are tried on "startpoint endpoint"
CLASSES = [
    ("scan_in feeds", r"^scan_in"),
    ("port paths", r"^(fill_valid|fill_last|fill_index|fill_data|root_valid|root_last|root_data|cc_ready|pp_ready|h[a-z]+|rst|rst_n|scan_en)(\[\d+\])?\s|\s(fill_ready|root_ready|cc_valid|cc_data|pp_valid|pp_data|hreadyout|hrdata|hresp|scan_out|busy|ev_[a-z]+)(\[\d+\])?$"),
    ("macro read paths", r"u_ram\S*\s"),
    ("context table, stack and issue pick", r"u_context_table|u_pair_stack|u_issue|\su_node_store\S*u_ram|\sroot_ready|\sroot_taken"),
    ("pair-test datapath", r"\su_pair_test\."),
    ("decision and queues", r"\s(d_|p_|u_cc_queue|u_pp_queue|in_flight|cc_space|pp_space|busy|ev_)"),
    ("mergers and fill broadcast", r"u_cc_merge|u_pp_merge|u_fill_broadcast|u_root_dispatch"),
    ("counters and resets", r"u_event_counters|u_reset_tree|u_core_control|u_core_link|u_fabric_link|u_ahb_regs"),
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
    print(f"{'class':36} {'endpoints':>9} {'worst_ps':>9} {'total_ps':>10}")
    for name, (count, worst, total) in counts.items():
        print(f"{name:36} {count:9d} {worst:9.1f} {total:10.1f}")


if __name__ == "__main__":
    main()
