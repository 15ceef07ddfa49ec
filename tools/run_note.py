#!/usr/bin/env python3
import argparse
import json
import re
from datetime import datetime, timezone

parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--floorplan", required=True)
parser.add_argument("--log", required=True)
arguments = parser.parse_args()

figures = {}
for line in open(arguments.report):
    words = line.split()
    if len(words) == 2 and re.fullmatch(r"[a-z_0-9]+", words[0]):
        figures[words[0]] = words[1]
utilization = 100 * json.load(open(arguments.floorplan))["utilization"]

# global placement's last overflow figure in the router's log
overflow = re.findall(r"overflow:?\s+([0-9.]+)", open(arguments.log).read(), re.I)

stamp = datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
print(f"{stamp} {arguments.stage}: {figures['cells']} cells, {figures['cell_area_um2']} um2, "
      f"{figures['slvt_pct']}% SLVT, utilization at the floorplan {utilization:.2f}%")
print(f"  WNS {figures['wns_ns']} ns (worst slack {figures['worst_slack_ns']}), TNS {figures['tns_ns']} ns at SS_aged, "
      f"global placement overflow {overflow[-1] if overflow else 'not found'}")
