#!/usr/bin/env python3
import random
import sys

LINKS = 4
BANKS = 4
FILES = 4
LINK_CAPACITY = 3  # port register and two skid entries
INC_TO_MATCH = 9  # descriptor transfer to the increment's match register
KEPT_BACK = 2


class Bank:
    def __init__(self, depth, credits, dec_credits):
        self.depth = depth
        self.credits = credits
        self.dec_credits = dec_credits
        self.held = 0
        self.dec_owed = 0  # granted, not yet past the lane register
        self.dec_credit = 0  # bank output register
        self.lanes = 0
        self.match = 0
        self.lane_files = []
        self.match_files = []
        self.entries = []
        self.peak = 0

    def committed(self):
        return len(self.entries) + self.held + self.dec_owed + self.match

    def step(self, arriving, arriving_files, increment_in):
        committed = self.committed()
        self.peak = max(self.peak, committed)
        assert committed <= self.depth

        # grants from registers, the increment first
        room = self.depth - committed
        grant_inc = int(self.held - increment_in < self.credits and room >= 1)
        in_flight = self.dec_owed - self.lanes
        grant_dec = max(0, min(4, self.dec_credits - in_flight, room - grant_inc))

        # oldest entry of each file issues
        issued = set()
        waiting = []
        for file in self.entries:
            if file in issued:
                waiting.append(file)
            else:
                issued.add(file)
        self.entries = waiting + self.match_files

        self.held += grant_inc - increment_in
        self.dec_owed += grant_dec - self.lanes
        self.match = self.lanes + increment_in
        self.match_files = self.lane_files
        if increment_in:
            self.match_files.append(random.randrange(FILES))
        self.lanes = arriving
        self.lane_files = arriving_files[:]
        released = self.dec_credit
        self.dec_credit = grant_dec
        return grant_inc, released


def run(depth, credits, dec_credits, in_turn, cycles=100000, seed=1):
    random.seed(seed)
    banks = [Bank(depth, credits, dec_credits) for _ in range(BANKS)]
    links = [[] for _ in range(LINKS)]
    ready = [True] * LINKS
    landing = [0] * BANKS
    counter = [0] * BANKS
    skid_out = [[] for _ in range(BANKS)]  # (files) per bank
    ingress = [[] for _ in range(BANKS)]  # edges at which credits become usable
    increments = []  # edges at which increments load the match register
    want_bank = 0
    descriptors = 0
    decrements = 0

    for cycle in range(cycles):
        # send decision of the east margin, lower links first
        available = [counter[b] + landing[b] for b in range(BANKS)]
        sent = [0] * BANKS
        sends = [[] for _ in range(BANKS)]
        for link in range(LINKS):
            if links[link]:
                bank, file = links[link][0]
                if sent[bank] < available[bank]:
                    sent[bank] += 1
                    sends[bank].append(file)
                    links[link].pop(0)

        # transfers at the port, and ready from what stays after the sends
        occupancy = [len(queue) for queue in links]
        for link in range(LINKS):
            if ready[link]:
                if in_turn:
                    bank = cycle % BANKS
                    file = (cycle // BANKS) % FILES
                else:
                    bank = random.randrange(BANKS)
                    file = random.randrange(FILES)
                links[link].append((bank, file))
                decrements += 1
            ready[link] = occupancy[link] + int(ready[link]) <= LINK_CAPACITY - 1
            assert len(links[link]) <= LINK_CAPACITY

        # descriptors in bank order, each waiting for a credit of its bank
        usable = [edge for edge in ingress[want_bank] if edge <= cycle]
        if len(usable) > KEPT_BACK:
            ingress[want_bank].remove(min(usable))
            increments.append((cycle + INC_TO_MATCH, want_bank))
            descriptors += 1
            want_bank = (want_bank + 1) % BANKS if in_turn else random.randrange(BANKS)

        for b in range(BANKS):
            increment_in = sum(1 for edge, bank in increments if edge == cycle and bank == b)
            if in_turn:
                arriving_files = [0] if skid_out[b] else []
            else:
                arriving_files = skid_out[b]
            grant_inc, released = banks[b].step(len(skid_out[b]), arriving_files, increment_in)
            if grant_inc:
                ingress[b].append(cycle + 3)
            counter[b] += landing[b] - sent[b]
            landing[b] = released
            skid_out[b] = sends[b]
        increments = [(edge, bank) for edge, bank in increments if edge > cycle]

    peak = max(bank.peak for bank in banks)
    return 1000 * descriptors / cycles, 1000 * decrements / cycles, peak


def best_split(job):
    depth, in_turn = job
    best = None
    for credits in (5, 7, 9, 10, 11):
        for dec_credits in (4, 6, 8, 10, 12):
            if credits + dec_credits > depth:
                continue
            descriptors, decrements, peak = run(depth, credits, dec_credits, in_turn, cycles=50000)
            score = min(descriptors / 1000, decrements / 4000)
            if best is None or score > best[0] + 1e-4:
                best = (score, credits, dec_credits, descriptors, decrements, peak)
    return depth, in_turn, best


def split(depth):
    if depth >= 27:
        return 11, 12
    if depth >= 24:
        return 10, 10
    if depth >= 20:
        return 9, 10
    if depth >= 16:
        return 7, 6
    if depth >= 14:
        return 5, 4
    return 4, 4


def rates_at(job):
    depth, in_turn = job
    credits, dec_credits = split(depth)
    return depth, in_turn, credits, dec_credits, run(depth, credits, dec_credits, in_turn, cycles=200000)


if __name__ == "__main__":
    from multiprocessing import Pool

    if sys.argv[1:] == ["search"]:
        jobs = [(depth, in_turn) for in_turn in (True, False) for depth in range(14, 33, 2)]
        with Pool(4) as pool:
            results = pool.map(best_split, jobs)
        print("order   depth  credits  dec_credits  descriptors  decrements  peak committed")
        for depth, in_turn, best in results:
            score, credits, dec_credits, descriptors, decrements, peak = best
            order = "turn" if in_turn else "random"
            print(f"{order:7s} {depth:5d} {credits:8d} {dec_credits:12d} {descriptors:12.2f} {decrements:11.2f} {peak:5d}")
        sys.exit(0)

    depths = (8, 13, 14, 16, 18, 20, 22, 24, 26, 27, 28, 32)
    jobs = [(depth, in_turn) for in_turn in (True, False) for depth in depths]
    with Pool(4) as pool:
        results = pool.map(rates_at, jobs)
    print("order   depth  credits  dec_credits  descriptors  decrements  peak committed")
    for depth, in_turn, credits, dec_credits, (descriptors, decrements, peak) in results:
        order = "turn" if in_turn else "random"
        print(f"{order:7s} {depth:5d} {credits:8d} {dec_credits:12d} {descriptors:12.2f} {decrements:11.2f} {peak:5d}")
