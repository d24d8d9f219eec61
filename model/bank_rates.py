#!/usr/bin/env python3
import random
import sys

LINKS = 4
BANKS = 4
FILES = 4
BURST_CYCLES = 8
LINK_CAPACITY = 3  # port register and two skid entries
INC_TO_MATCH = 9  # descriptor transfer to the increment's match register
KEPT_BACK = 2
DELAYS = {"equal": (0, 0, 0, 0), "staggered": (0, 16, 32, 48)}


class Handles:
    """Handle of descriptor d as (bank, key), the file being key % FILES."""

    def __init__(self, order, seed):
        self.order = order
        self.random = random.Random(seed)
        self.drawn = {}

    def __call__(self, d):
        if self.order == "turn":
            return d % BANKS, d // BANKS
        if self.order == "one_bank":
            return 0, d
        if d not in self.drawn:
            self.drawn[d] = (self.random.randrange(BANKS), self.random.randrange(4096))
        return self.drawn[d]


class Bank:
    def __init__(self, depth, credits, dec_credits, counted_credits):
        self.depth = depth
        self.credits = credits
        self.dec_credits = dec_credits
        self.counted_credits = counted_credits
        self.base_credits = base_credits(depth, dec_credits)
        self.burst_left = 0
        self.held = 0
        self.dec_owed = 0  # granted, not yet past the lane registers, one per group
        self.dec_credit = 0  # bank output register
        self.lane_keys = []
        self.match_keys = []  # one per group
        self.entries = []  # keys, oldest first
        self.peak = 0
        self.top_entry = 0

    def committed(self):
        return len(self.entries) + min(self.held, self.counted_credits) + self.dec_owed + len(self.match_keys)

    def step(self, arriving_keys, increment_key):
        committed = self.committed()
        self.peak = max(self.peak, committed)
        assert len(self.entries) <= self.depth

        # grants from registers, the increment first; only the first
        # counted_credits increment credits held take room
        lane_groups = len(set(self.lane_keys))
        increment_in = int(increment_key is not None)
        room = self.depth - committed
        held_after = self.held - increment_in
        counted = held_after < self.counted_credits
        grant_inc = int(held_after < self.credits and room >= 1)
        in_flight = self.dec_owed - lane_groups
        burst = lane_groups >= 2 or self.burst_left > 0
        limit = self.dec_credits if burst else self.base_credits
        grant_dec = max(0, min(4, limit - in_flight, room - grant_inc * counted))
        self.burst_left = BURST_CYCLES if lane_groups >= 2 else max(0, self.burst_left - 1)

        # oldest entry of each file issues, then the match groups merge or allocate
        issued = set()
        waiting = []
        for key in self.entries:
            if key % FILES in issued:
                waiting.append(key)
            else:
                issued.add(key % FILES)
        for key in self.match_keys:
            if key not in waiting:
                waiting.append(key)
        self.entries = waiting
        self.top_entry = max(self.top_entry, len(waiting))

        self.held += grant_inc - increment_in
        self.dec_owed += grant_dec - lane_groups
        groups = list(dict.fromkeys(self.lane_keys))
        if increment_key is not None and increment_key not in groups:
            groups.append(increment_key)
        self.match_keys = groups
        self.lane_keys = arriving_keys[:]
        released = self.dec_credit
        self.dec_credit = grant_dec
        return grant_inc, released


def run(depth, credits, dec_credits, order, delays, cycles=100000, seed=1, rotation="refused", counted_credits=None):
    if counted_credits is None:
        counted_credits = credits
    handles = Handles(order, seed)
    descriptor_order = Handles(order, seed + 1)
    banks = [Bank(depth, credits, dec_credits, counted_credits) for _ in range(BANKS)]
    links = [[] for _ in range(LINKS)]
    transfers = [0] * LINKS
    ready = [True] * LINKS
    landing = [0] * BANKS
    counter = [0] * BANKS
    first_link = [0] * BANKS
    skid_out = [[] for _ in range(BANKS)]  # keys per bank
    ingress = [[] for _ in range(BANKS)]  # edges at which credits become usable
    increments = []  # (edge, bank, key) at which increments load the match register
    next_descriptor = 0
    last_transfer = [0] * LINKS
    longest_wait = 0
    descriptors = 0
    decrements = 0

    for cycle in range(cycles):
        # send decision of the east margin: equal heads of a bank form one
        # group and spend one credit, groups counted from the bank's first link
        sends = [[] for _ in range(BANKS)]
        sent_groups = [0] * BANKS
        for bank in range(BANKS):
            available = counter[bank] + landing[bank]
            rank = {}
            refused = None
            for step in range(LINKS):
                link = (first_link[bank] + step) % LINKS
                if not links[link] or links[link][0][0] != bank:
                    continue
                key = links[link][0][1]
                if key not in rank:
                    rank[key] = len(rank)
                if rank[key] < available:
                    sends[bank].append(key)
                    links[link].pop(0)
                elif refused is None:
                    refused = link
            sent_groups[bank] = min(len(rank), available)

            # the first link refused leads at the next edge; moving on by
            # one link per refusal can keep step with the grants and starve a link
            if refused is not None:
                if rotation == "refused":
                    first_link[bank] = refused
                else:
                    first_link[bank] = (first_link[bank] + 1) % LINKS

        # transfers at the port, and ready from what stays after the sends
        occupancy = [len(queue) for queue in links]
        for link in range(LINKS):
            if ready[link]:
                links[link].append(handles(transfers[link] - delays[link]))
                transfers[link] += 1
                longest_wait = max(longest_wait, cycle - last_transfer[link])
                last_transfer[link] = cycle
                decrements += 1
            ready[link] = occupancy[link] + int(ready[link]) <= LINK_CAPACITY - 1
            assert len(links[link]) <= LINK_CAPACITY

        # descriptors in their own order, each waiting for a credit of its bank
        want_bank, want_key = descriptor_order(next_descriptor)
        usable = [edge for edge in ingress[want_bank] if edge <= cycle]
        if len(usable) > KEPT_BACK:
            ingress[want_bank].remove(min(usable))
            increments.append((cycle + INC_TO_MATCH, want_bank, want_key))
            descriptors += 1
            next_descriptor += 1

        for b in range(BANKS):
            increment_key = None
            for edge, bank, key in increments:
                if edge == cycle and bank == b:
                    increment_key = key
            grant_inc, released = banks[b].step(skid_out[b], increment_key)
            if grant_inc:
                ingress[b].append(cycle + 3)
            counter[b] += landing[b] - sent_groups[b]
            assert 0 <= counter[b] <= dec_credits
            landing[b] = released
            skid_out[b] = sends[b]
        increments = [item for item in increments if item[0] > cycle]

    for link in range(LINKS):
        longest_wait = max(longest_wait, cycles - last_transfer[link])
    peak = max(bank.peak for bank in banks)
    least_link = min(transfers)
    return 1000 * descriptors / cycles, 1000 * decrements / cycles, peak, 1000 * least_link / cycles, longest_wait


def split(depth):
    """Increment credits, decrement credits and the increment credits counted as room."""
    if depth >= 19:
        return 14, 12, 1
    if depth >= 16:
        return 8, 7, 8
    if depth >= 13:
        return depth - 8, 4, depth - 8
    if depth >= 10:
        return 4, 4, 1
    return (4, 4, 2) if depth == 9 else (3, 4, 1)


def base_credits(depth, dec_credits):
    """Decrement credits kept under way outside a burst of decrement groups."""
    return min(8, dec_credits) if depth >= 19 else dec_credits


def count_states(depth, credits, dec_credits, counted_credits):
    """Every state of one bank's count from reset: whether the entries in use
    and the groups of the match register always fit the depth, the largest
    excess of the count and the number of states.

    A state is the entries in use, the decrement credits granted at the last
    edge, the edge before and earlier, the groups of the lane and match
    registers and the increment credits held. Decrement credits reach the
    lanes at any edge from the third after their grant, increment credits are
    spent at any edge, and the cache stage merges or issues any number of
    entries, but one at least while an entry waits.
    """
    start = (0, 0, 0, 0, 0, 0, 0)
    seen = {start}
    queue = [start]
    excess = 0
    while queue:
        used, newest, middle, oldest, lanes, groups, held = queue.pop()
        owed = newest + middle + oldest + lanes
        count = used + owed + groups + min(held, counted_credits)
        excess = max(excess, count - depth)
        if used + groups > depth:
            return False, excess, len(seen)
        room = depth - count
        for increment in range(min(held, 1) + 1):
            held_after = held - increment
            grant_inc = int(held_after < credits and room >= 1)
            counted = int(held_after < counted_credits)
            in_flight = owed - lanes
            # either limit, in or out of a burst
            grants = {max(0, min(4, limit - in_flight, room - grant_inc * counted))
                      for limit in (dec_credits, base_credits(depth, dec_credits))}
            releases = [0] if used == 0 else range(1, min(used, 4 + groups) + 1)
            for grant_dec, released in ((grant, released) for grant in grants for released in releases):
                for arriving in range(min(oldest, 4) + 1):
                    # an increment of a handle in the lanes joins its group
                    for joined in range(min(increment, lanes) + 1):
                        state = (used + groups - released, grant_dec, newest, oldest - arriving + middle,
                                 arriving, lanes + increment - joined, held_after + grant_inc)
                        if state not in seen:
                            seen.add(state)
                            queue.append(state)
    return True, excess, len(seen)


def excess_at(point):
    return point, count_states(*point)


def best_split(depth):
    best = None
    for credits in range(3, 13):
        for dec_credits in range(4, 13):
            if credits + dec_credits > depth:
                continue
            scores = {}
            for order in ("turn", "random"):
                for delay_name, delays in DELAYS.items():
                    descriptors, decrements, peak, least, wait = run(depth, credits, dec_credits, order, delays, cycles=10000)
                    scores[order, delay_name] = min(descriptors / 1000, decrements / 4000)
            in_turn = min(scores["turn", delay_name] for delay_name in DELAYS)
            random_order = min(scores["random", delay_name] for delay_name in DELAYS)
            score = (in_turn >= 0.999, random_order, in_turn)
            if best is None or score > best[0]:
                best = (score, credits, dec_credits)
    return depth, best


def rates_at(job):
    depth, order, delay_name, cycles = job
    credits, dec_credits, counted = split(depth)
    return (depth, order, delay_name, credits, dec_credits,
            run(depth, credits, dec_credits, order, DELAYS[delay_name], cycles=cycles, counted_credits=counted))


ORDERS = ("turn", "random", "one_bank")

if __name__ == "__main__":
    from multiprocessing import Pool

    if sys.argv[1:2] == ["search"]:
        depths = [int(text) for text in sys.argv[2:]] or list(range(8, 33, 2))
        with Pool(4) as pool:
            results = pool.map(best_split, depths)
        print("depth  credits  dec_credits  in turn full  random order (least of both delays)")
        for depth, ((full, random_order, in_turn), credits, dec_credits) in results:
            print(f"{depth:5d} {credits:8d} {dec_credits:12d} {str(full):>13s} {random_order:10.4f}")
        sys.exit(0)

    if sys.argv[1:2] == ["excess"]:
        # the split of every depth, then splits that must fail
        points = [(depth, *split(depth)) for depth in range(8, 33)]
        points += [(8, 4, 4, 1), (8, 3, 4, 0), (9, 4, 4, 1), (19, 14, 14, 1)]
        with Pool(4) as pool:
            results = pool.map(excess_at, points)
        print("depth  credits  dec_credits  counted  every group finds an entry  largest excess  states")
        failed = False
        for point, (safe, excess, states) in results:
            depth, credits, dec_credits, counted = point
            print(f"{depth:5d} {credits:8d} {dec_credits:12d} {counted:8d} {str(safe):>27s} {excess:15d} {states:7d}")
            if safe != (point == (depth, *split(depth))):
                failed = True
        sys.exit(1 if failed else 0)

    if sys.argv[1:2] == ["rotation"]:
        print("first link  depth  credits  dec_credits  decrements  slowest link  longest wait, one bank, staggered delays")
        for rotation in ("by_one", "refused"):
            # the last point is the split that an earlier form gave depth 14
            points = [(depth, *split(depth)) for depth in (12, 13, 14, 16, 19, 20)] + [(14, 5, 4, 5)]
            for depth, credits, dec_credits, counted in points:
                descriptors, decrements, peak, least, wait = run(depth, credits, dec_credits, "one_bank", DELAYS["staggered"], rotation=rotation, counted_credits=counted)
                print(f"{rotation:10s} {depth:6d} {credits:8d} {dec_credits:12d} {decrements:11.2f} {least:12.2f} {wait:10d}")
        sys.exit(0)

    cycles = int(sys.argv[1]) if sys.argv[1:] else 100000
    depths = (8, 9, 10, 12, 13, 14, 16, 18, 19, 20, 22, 24, 26, 28, 32)
    jobs = [(depth, order, delay, cycles) for order in ORDERS for delay in DELAYS for depth in depths]
    with Pool(4) as pool:
        results = pool.map(rates_at, jobs)
    print("order     delays     depth  credits  dec_credits  descriptors  decrements  peak committed  slowest link  longest wait")
    for depth, order, delay_name, credits, dec_credits, (descriptors, decrements, peak, least, wait) in results:
        print(f"{order:9s} {delay_name:9s} {depth:6d} {credits:8d} {dec_credits:12d} {descriptors:12.2f} {decrements:11.2f} {peak:5d} {least:10.1f} {wait:8d}")
