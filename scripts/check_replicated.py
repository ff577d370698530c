#!/usr/bin/env python3
import sys

# every register that drove more than 48 loads at placement is listed with its copies and its slack
# before and after replication, or, where its copies did not pay or it had slack enough without them, in
# the table of undone replications with that reason
KEPT = ["register", "loads", "copies", "slack_before_ps", "slack_after_ps"]
UNDONE = ["register", "loads", "copies_tried", "pass", "slack_before_ps", "slack_with_copies_ps",
          "d_slack_before_ps", "d_slack_with_copies_ps", "slack_after_ps", "reason"]
REASONS = {"gain_under_margin", "slack_over_limit"}


def read_table(path, columns):
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not rows or rows[0] != columns:
        sys.exit(f"FAIL: {path} does not start with the columns {' '.join(columns)}")
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != len(columns):
                raise ValueError
            int(row[1]), int(row[2])
            [float(value) for value in (row[3:] if columns is KEPT else row[4:-1])]
            if columns is UNDONE and row[-1] not in REASONS:
                raise ValueError
        except ValueError:
            sys.exit(f"FAIL: {path} line {number} cannot be read: {' '.join(row)}")
    return rows[1:]


rows = read_table(sys.argv[1], KEPT)
if not rows:
    sys.exit(f"FAIL: {sys.argv[1]} lists no register")

better = 0
for row in rows:
    loads, copies = int(row[1]), int(row[2])
    if loads <= 48 or copies < 1:
        sys.exit(f"FAIL: {row[0]} has {loads} loads and {copies} copies")
    if float(row[4]) > float(row[3]):
        better += 1

undone = read_table(sys.argv[2], UNDONE) if len(sys.argv) > 2 else []
kept = {row[0] for row in rows}
for row in undone:
    loads, tried = int(row[1]), int(row[2])
    if loads <= 48 or tried < 1 or row[0] in kept:
        sys.exit(f"FAIL: {row[0]} has {loads} loads, {tried} copies tried, and is listed as kept: {row[0] in kept}")

over_limit = sum(row[-1] == "slack_over_limit" for row in undone)
print(f"replicated: {len(rows)} registers, {better} with better slack after replication, {len(undone)} undone"
      f" ({over_limit} over the slack limit)")
