#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

COLUMNS = ["cluster", "load", "net", "distance_um", "setup_load_ps", "setup_net_ps", "hold_load_ps"]

EDITS = """\
# Metal-only trial: the inverter pair of spare cluster {cluster} in series
# ahead of {load}, whose setup at SS_aged is {setup_load_ps} ps through the
# pin and {setup_net_ps} ps through its net's driver, and whose hold at FF is
# {hold_load_ps} ps ({report}). The pair keeps the function.
disconnect spare_{cluster}_inv_0 A
disconnect spare_{cluster}_inv_1 A
disconnect {instance} {pin}
connect spare_{cluster}_inv_0 A {net}
net {prefix}_mid
connect spare_{cluster}_inv_0 Y {prefix}_mid
connect spare_{cluster}_inv_1 A {prefix}_mid
net {prefix}_out
connect spare_{cluster}_inv_1 Y {prefix}_out
connect {instance} {pin} {prefix}_out
"""


def read_report(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise ValueError(f"{path}: the first line is not the column list {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(words)} columns, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, words))
        row["distance_um"] = float(row["distance_um"])
        for column in COLUMNS[4:]:
            row[column] = None if row[column] == "-" else float(row[column])
        rows.append(row)
    return rows


def choose(rows, setup, hold, cluster=None):
    """The load nearest its cluster whose slacks are all timed and above the bars."""
    fit = [row for row in rows
           if (cluster is None or row["cluster"] == cluster)
           and None not in (row["setup_load_ps"], row["setup_net_ps"], row["hold_load_ps"])
           and row["setup_load_ps"] > setup and row["setup_net_ps"] > setup and row["hold_load_ps"] > hold]
    if not fit:
        return None, 0
    return min(fit, key=lambda row: (row["distance_um"], row["cluster"], row["load"])), len(fit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="slack of the input pins near each cluster")
    parser.add_argument("--setup", type=float, default=100.0, help="ps of setup at SS_aged that the pin must exceed")
    parser.add_argument("--hold", type=float, default=30.0, help="ps of hold at FF that the pin must exceed")
    parser.add_argument("--cluster", help="only this cluster")
    parser.add_argument("--prefix", default="eco_trial", help="name of the two new nets, before _mid and _out")
    parser.add_argument("--out", required=True, help="edit list")
    arguments = parser.parse_args()

    try:
        rows = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"spare_trial: {error}", file=sys.stderr)
        return 1
    row, count = choose(rows, arguments.setup, arguments.hold, arguments.cluster)
    if row is None:
        print(f"spare_trial: none of {len(rows)} pins has setup over {arguments.setup} ps and hold over "
              f"{arguments.hold} ps", file=sys.stderr)
        return 1
    instance, pin = row["load"].rsplit("/", 1)
    Path(arguments.out).write_text(EDITS.format(report=arguments.report, instance=instance, pin=pin,
                                                prefix=arguments.prefix, **row))
    print(f"spare_trial: {count} of {len(rows)} pins fit; {row['load']} on {row['net']}, "
          f"{row['distance_um']:.2f} um from cluster {row['cluster']}, setup {row['setup_load_ps']} ps "
          f"(net {row['setup_net_ps']} ps), hold {row['hold_load_ps']} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
