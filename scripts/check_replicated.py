#!/usr/bin/env python3
import sys

# every register that drove more than 48 loads at placement is listed with its copies and its slack
# before and after replication
path = sys.argv[1]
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

print(f"replicated: {len(rows) - 1} registers, {better} with better slack after replication")
