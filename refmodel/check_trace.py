#!/usr/bin/env python3
"""Replay a testbench transaction log (+trace) through the reference model."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from pbuf_model import NUM_QUEUES, ModelError, Slice, replay  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulation output with TRACE lines")
    parser.add_argument("--num-queues", type=int, default=NUM_QUEUES)
    parser.add_argument("--settle", type=int, default=250,
                        help="cycles after which a completed cell must be in its queue")
    args = parser.parse_args()

    lines = Path(args.log).read_text().splitlines()
    events = sum(1 for line in lines if line.startswith("TRACE "))
    if events == 0:
        print(f"{args.log}: no TRACE lines")
        return 1
    try:
        model = replay(lines, Slice(num_queues=args.num_queues, settle=args.settle))
    except ModelError as error:
        print(f"{args.log}: MISMATCH {error}")
        return 1
    print(f"{args.log}: {events} events match the model; cells read {sum(model.read)}, "
          f"empty responses {sum(model.empties)}, longest response wait {max(model.latency)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
