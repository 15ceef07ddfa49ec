#!/usr/bin/env python3
"""Failing setup endpoints of a timing run, by class."""
import argparse
import re
import sys

# CLASSES
# First match wins: (class, endpoint pattern, start point pattern)
CLASSES = [
    ("command skid data (host_cmd_valid)", r"u_host\.u_command_skid\.", r"host_cmd_valid"),
    ("command skid data (command fields)", r"u_host\.u_command_skid\.", r"host_cmd_"),
    ("request skid data (mem_req_ready)", r"u_request\.u_request_skid\.", r"mem_req_ready"),
    ("result skid data (host_res_ready)", r"u_result\.u_skid\.", r"host_res_ready"),
    ("response buffer data (mem_rsp_valid)", r"u_rsp\.buffer_q", r"mem_rsp_valid"),
    ("counter events", r"^event_now_q", r""),
    ("response intake and visits", r"^u_rsp\.", r""),
    ("key SRAM address", r"u_step\.u_key_ram\.u_macro/addr", r""),
    ("request unit status and request", r"^u_request\.", r""),
    ("node compare", r"^u_step\.compared_", r""),
    ("tower slot compare", r"^u_tower\.", r""),
]


def classify(endpoint, start):
    for name, end_pattern, start_pattern in CLASSES:
        if re.search(end_pattern, endpoint) and re.search(start_pattern, start):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="the timer's table of facts (sta.tsv)")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ns")
    args = parser.parse_args()

    classes = {}
    total = 0.0
    count = 0
    with open(args.facts) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) != 7:
                sys.exit(f"slack_census: unparsed line: {line.strip()}")
            slack = float(fields[4])
            if slack >= args.below:
                continue
            name = classify(fields[5], fields[6])
            entry = classes.setdefault(name, [0, slack, fields[5], fields[6]])
            entry[0] += 1
            if slack < entry[1]:
                entry[1:] = [slack, fields[5], fields[6]]
            total += min(slack, 0.0)
            count += 1

    print(f"{count} endpoints below {args.below * 1000:.0f} ps, TNS {total:.3f} ns")
    for name, (number, worst, endpoint, start) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{number:5d} {worst * 1000:8.1f} ps  {name}: {start} -> {endpoint}")


if __name__ == "__main__":
    main()
