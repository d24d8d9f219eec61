#!/usr/bin/env python3
import random
from collections import Counter

ROUND_TRIP = 12
KEPT_BACK = 2


def accepted_per_thousand(credits, cycles=200000, seed=1):
    rng = random.Random(seed)
    spent = [[] for _ in range(4)]
    accepted = 0
    bank = rng.randrange(4)
    for cycle in range(cycles):
        history = spent[bank]
        while history and history[0] <= cycle - ROUND_TRIP:
            history.pop(0)

        # the descriptor waits at the port until its bank has a credit
        if len(history) < credits - KEPT_BACK:
            history.append(cycle)
            accepted += 1
            bank = rng.randrange(4)
    return 1000 * accepted / cycles


def working_set_tail(cycles=400000, seed=2):
    rng = random.Random(seed)
    lanes = []
    match = []
    entries = []
    counts = Counter()
    for _ in range(cycles):
        arriving = [rng.randrange(4) for _ in range(4) if rng.randrange(4) == 0]
        increment = [rng.randrange(4)] if rng.randrange(4) == 0 else []
        counts[len(lanes) + len(match) + len(entries)] += 1

        # oldest entry of each file issues, then the match register allocates
        issued = set()
        waiting = []
        for file in entries:
            if file in issued:
                waiting.append(file)
            else:
                issued.add(file)
        entries = waiting + match
        match = lanes + increment
        lanes = arriving

    above = cycles
    tail = {}
    for size in sorted(counts):
        above -= counts[size]
        tail[size] = above / cycles
    return tail


print("credits per bank, descriptors accepted per 1,000 cycles, random bank order")
for credits in (5, 8, 9, 10, 11):
    print(f"{credits:3d} {accepted_per_thousand(credits):9.2f}")

print("working set of the bound, share of cycles above it, random bank order")
for size, share in working_set_tail().items():
    print(f"{size:3d} {share:.6f}")
