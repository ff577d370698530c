#!/usr/bin/env python3
import sys

# every register that drove more than 48 loads at placement is listed with its copies and its slack
# before and after replication, or, where its copies did not pay, in the table of undone replications
path = sys.argv[1]
undone_path = sys.argv[2] if len(sys.argv) > 2 else None
columns = ["register", "loads", "copies", "slack_before_ps", "slack_after_ps"]
try:
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
except OSError as error:
    sys.exit(f"FAIL: {error}")

if not rows or rows[0] != columns:
    sys.exit(f"FAIL: {path} does not start with the columns {' '.join(columns)}")
if len(rows) < 2:
    sys.exit(f"FAIL: {path} lists no register")

better = 0
for number, row in enumerate(rows[1:], 2):
    if len(row) != len(columns):
        sys.exit(f"FAIL: {path} line {number} cannot be read: {' '.join(row)}")
    try:
        loads, copies = int(row[1]), int(row[2])
        before, after = float(row[3]), float(row[4])
    except ValueError:
        sys.exit(f"FAIL: {path} line {number} cannot be read: {' '.join(row)}")
    if loads <= 48 or copies < 1:
        sys.exit(f"FAIL: {row[0]} has {loads} loads and {copies} copies")
    if after > before:
        better += 1

undone = 0
if undone_path:
    undone_columns = ["register", "loads", "copies_tried", "pass", "slack_before_ps", "slack_with_copies_ps",
                      "d_slack_before_ps", "d_slack_with_copies_ps", "slack_after_ps"]
    try:
        with open(undone_path) as handle:
            undone_rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not undone_rows or undone_rows[0] != undone_columns:
        sys.exit(f"FAIL: {undone_path} does not start with the columns {' '.join(undone_columns)}")
    kept = {row[0] for row in rows[1:]}
    for number, row in enumerate(undone_rows[1:], 2):
        if len(row) != len(undone_columns):
            sys.exit(f"FAIL: {undone_path} line {number} cannot be read: {' '.join(row)}")
        try:
            loads, tried = int(row[1]), int(row[2])
            values = [float(value) for value in row[4:]]
        except ValueError:
            sys.exit(f"FAIL: {undone_path} line {number} cannot be read: {' '.join(row)}")
        if loads <= 48 or tried < 1 or row[0] in kept:
            sys.exit(f"FAIL: {row[0]} has {loads} loads, {tried} copies tried, and is listed as kept: {row[0] in kept}")
        undone += 1

print(f"replicated: {len(rows) - 1} registers, {better} with better slack after replication, {undone} undone")
