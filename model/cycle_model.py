#!/usr/bin/env python3
# =============================================================================
# cycle_model.py
# Cycle model of the refinement engine's schedule
# =============================================================================
"""Cycle model of the fme_engine schedule.

The model steps the scheduler's state machines one clock at a time with the
pipeline latencies of the RTL, and prints the cycles per macroblock that a
back-to-back stream reaches with residual prediction, the base layer seed and
quarter-pel refinement all on.

    python3 model/cycle_model.py [--lanes N] [--accept CYCLES] [--passes]

With --passes it lists, for one macroblock, the cycles of each pass's first
and last window read and first and last lane issue, counted from the start.
"""

import argparse

# Pass table: (base layer pass, quarter-pel pass, partition, 16x16)
PASSES = (
    (True, False, 0, True),
    (False, False, 0, True),
    (False, False, 1, False),
    (False, True, 0, True),
    (False, False, 2, False),
    (False, True, 1, False),
    (False, False, 3, False),
    (False, True, 2, False),
    (False, False, 4, False),
    (False, True, 3, False),
    (False, True, 4, False),
)

# Latencies in cycles, counted from the cycle in which a request or an issue
# is presented to the cycle in which its result can be used
READ_TO_PAIR = 6          # window read to phase buffer pair visible
ISSUE_TO_DECIDED = 6      # lane issue to best vector visible
ISSUE_TO_DONE = 7         # lane issue to result valid
PAIRS = 9                 # phase buffer depth in half-line pairs
SETUP = 3                 # clamp, window clamp and placement of a pass


def row_ready_cycle(row):
    """Cycle from macroblock start at which residual store row `row` can be read."""
    return 2 * row + 12


def simulate(lanes, accept, macroblocks, passes=None):
    cycle = 0
    starts = []
    finishes = []
    for _ in range(macroblocks):
        start = cycle
        starts.append(start)

        # read side: the setup of the next pass runs beside the current rows
        setup_state = "next"
        pass_index = 0
        setup_left = 0
        reading = None
        row = 0
        second = False
        committed = 0
        queue = []
        pending_pairs = []       # cycles at which pairs become visible
        pair_count = 0

        # lane side
        block_row = 0
        task_base = 0
        decided = [False] * 5
        decision_events = []     # (cycle, partition)
        done_cycle = None
        lane_pass = 0

        t = start + 1
        while done_cycle is None or t < done_cycle:
            # visible events
            for c, p in list(decision_events):
                if c == t:
                    decided[p] = True
            arrived = sum(1 for c in pending_pairs if c == t)
            pair_count += arrived

            # lane side
            shift = 0
            if queue and pair_count >= 5:
                base, quarter, partition, wide = queue[0]
                lower = partition in (3, 4)
                row_block = block_row + (2 if lower else 0)
                ready = all(t - start >= row_ready_cycle(4 * row_block + j) for j in range(4))
                if ready:
                    if passes is not None and len(starts) == 1:
                        passes.setdefault(lane_pass, {}).setdefault("issue", [t - start, t - start])[1] = t - start
                    candidates = 8 if quarter else 9
                    columns = 4 if wide else 2
                    used = lanes if wide else 2
                    tasks = candidates * columns
                    last_row = 3 if wide else 1
                    if task_base + used >= tasks:
                        task_base = 0
                        if block_row == last_row:
                            shift = 5
                            block_row = 0
                            queue.pop(0)
                            lane_pass += 1
                            if not base and not quarter:
                                decision_events.append((t + ISSUE_TO_DECIDED, partition))
                            if setup_state == "idle" and reading is None and not queue:
                                done_cycle = t + ISSUE_TO_DONE
                        else:
                            shift = 4
                            block_row += 1
                    else:
                        task_base += used

            # read side
            start_row = False
            read_last = False
            pair_row = False
            if reading is not None:
                wide = PASSES[reading][3]
                if passes is not None and len(starts) == 1:
                    passes.setdefault(reading, {}).setdefault("read", [t - start, t - start])[1] = t - start
                if not second:
                    if row < 5 or committed < PAIRS:
                        start_row = True
                        pair_row = row >= 5
                        second = True
                else:
                    if row >= 5:
                        pending_pairs.append(t + READ_TO_PAIR)
                    second = False
                    row += 1
                    if row == (22 if wide else 14):
                        read_last = True
                        reading = None

            if setup_state == "next":
                if pass_index >= len(PASSES):
                    setup_state = "idle"
                else:
                    base, quarter, partition, wide = PASSES[pass_index]
                    if not quarter or decided[partition]:
                        setup_state = "setup"
                        setup_left = SETUP
            elif setup_state == "setup":
                setup_left -= 1
                if setup_left == 0:
                    setup_state = "ready"
            elif setup_state == "ready":
                if len(queue) < 2 and (reading is None or read_last):
                    queue.append(PASSES[pass_index])
                    reading = pass_index
                    row = 0
                    second = False
                    pass_index += 1
                    setup_state = "next"
            committed += (1 if pair_row else 0) - shift
            pair_count -= shift
            t += 1

        finishes.append(done_cycle)
        # result handshake and release, then the idle cycle before the start
        cycle = done_cycle + accept + 2
    intervals = [b - a for a, b in zip(finishes, finishes[1:])]
    return finishes[0] - starts[0], max(intervals) if intervals else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--accept", type=int, default=1, help="cycles from result valid to accept")
    parser.add_argument("--passes", action="store_true")
    args = parser.parse_args()
    passes = {} if args.passes else None
    latency, interval = simulate(args.lanes, args.accept, 4, passes)
    if passes is not None:
        print("pass  kind     reads      issues")
        for index, (base, quarter, partition, wide) in enumerate(PASSES):
            kind = "S1 all" if base else ("Q  P%d" % partition if quarter else "S0 P%d" % partition)
            read = passes[index]["read"]
            issue = passes[index]["issue"]
            print(f"{index:4d}  {kind:7s} {read[0]:4d}-{read[1]:<4d} {issue[0]:4d}-{issue[1]:<4d}")
    print(f"lanes {args.lanes}: {interval} cycles per macroblock, {latency} from start to result")


if __name__ == "__main__":
    main()
