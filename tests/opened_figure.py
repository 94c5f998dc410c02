#!/usr/bin/env python3
"""Throughput figure of the workload run counted from connN_opened."""

import argparse
import math
import re
import sys

HEADER_DWORDS = 6

SPAN = re.compile(
    r"^lane (\d): (\d+) frames, (\d+) payload dwords, (\d+) cycles from first to last dword of its connections, "
    r"(\d+) connections; (\d+) cycles per 1,024-byte frame$")
HEAD = re.compile(
    r"^lane (\d): connected \d+ of \d+ window cycles, \d+ per 256 payload dwords; idle while connected: "
    r"(\d+) cycles before the first frame, \d+ between frames, \d+ after the last$")


def fail(message):
    print(f"opened_figure: {message}")
    sys.exit(2)


def read_log(path):
    spans = {}
    heads = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = SPAN.match(line)
        if match:
            lane = int(match.group(1))
            spans[lane] = [int(match.group(k)) for k in range(2, 7)]
            continue
        match = HEAD.match(line)
        if match:
            heads[int(match.group(1))] = int(match.group(2))
            continue
        if line.startswith("lane ") and ("per 1,024-byte frame" in line or "before the first frame" in line):
            fail(f"unparsed line in {path}: {line}")
    if sorted(spans) != [0, 1, 2, 3] or sorted(heads) != [0, 1, 2, 3]:
        fail(f"{path} does not give the span and head cycles of all four lanes")
    if "BENCH PASS" not in lines:
        fail(f"{path} does not end its workload run with BENCH PASS")
    return spans, heads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the workload run of the top-level testbench")
    parser.add_argument("--latency", type=int, required=True,
                        help="cycles allowed per connection from connN_opened to its first dword, as the bench counts them")
    parser.add_argument("--limit", type=int, required=True, help="cycles per 1,024-byte frame")
    args = parser.parse_args()

    spans, heads = read_log(args.log)
    worst = 0
    for lane in range(4):
        frames, payload, cycles, connections, figure = spans[lane]
        head = heads[lane]
        if payload == 0:
            fail(f"lane {lane} sent no payload in the window")
        counted = cycles + head - args.latency * connections - HEADER_DWORDS * frames
        opened = HEADER_DWORDS + math.ceil(256 * counted / payload)
        worst = max(worst, opened)
        print(f"lane {lane}: {connections} connections, {head} cycles from connN_opened to the first dword, "
              f"{args.latency} allowed for each; {figure} cycles per 1,024-byte frame from the first dword, "
              f"{opened} from connN_opened")
    print(f"frame_cycles counted from connN_opened: {worst} (limit {args.limit})")
    if worst > args.limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
