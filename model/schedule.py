#!/usr/bin/env python3
"""Cycle model of the flow control from the input port to the multiplier."""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass

import make_cases as cases
import npe_model as model

# edges counted from the field's own last beat
NRM_EDGE = 6
PREDICTION_EDGE = 7
PREDICTION_HOLE = 8
PRODUCT_DELAY = 4
RESULT_DELAY = 6

# issue rule
OWN_WAIT_LIMIT = 4
OLDEST_WAIT_LIMIT = 8
LATENCY_LIMIT = 20

# A full-load run is followed by ordinary fields, so the input never idles while the run's slots are repaid.
FILLERS = 64

RANDOM_TRIALS = 400
RANDOM_FIELDS = 500


@dataclass
class Item:
    predicted: bool
    ambiguous: bool
    filler: bool = False
    accepted: int = -1
    wait: int = 0
    done: int = -1

    @property
    def latency(self):
        return self.done - self.accepted


def simulate(fields, source_valid=None, old_rule=False):
    """Play one run edge by edge.

    source_valid(edge) tells whether the source raises in_tvalid with a new field at that edge, and the source then
    holds it until it is accepted. Without it the source offers a field at every edge. The old rule lets any edge
    without an accepted last beat repay a predicted slot, from the prediction's own edge 7 on.
    """
    items = [Item(field.predicted, field.second_pass_needed) for field in fields]
    pending = deque(items)
    if source_valid is None:
        pending.extend(Item(False, False, filler=True) for _ in range(FILLERS))
    unaccepted = len(items)
    unfinished = len(items)

    at_nrm = {}
    first_passes = {}
    queue = deque()
    holes = set()
    old_requests = {}
    in_ready = True
    offering = False
    owed = 0
    second_passes = 0
    deadline = 0
    deepest = 0
    last_accept = -1
    last_cost = -1
    filler_accepts = []
    edge = 0

    while unaccepted or unfinished or owed or holes or old_requests:

        # multiplier input register
        request = first_passes.pop(edge - PRODUCT_DELAY, None)
        if request is not None and not request.ambiguous:
            request = None
        arriving = at_nrm.pop(edge, None)
        if queue:
            oldest_age = edge - NRM_EDGE - queue[0].accepted
        elif arriving is not None:
            oldest_age = 0
        else:
            oldest_age = None

        granted = False
        new_debt = 0
        if request is not None:
            unfinished -= 1
            if request.wait <= OWN_WAIT_LIMIT and (oldest_age is None or oldest_age < OLDEST_WAIT_LIMIT):
                granted = True
                request.done = edge + RESULT_DELAY
                second_passes += 1
                if not request.predicted:
                    new_debt += 1
            else:
                request.done = edge + RESULT_DELAY - PRODUCT_DELAY
                deadline += 1

        if not granted:
            issued = queue.popleft() if queue else arriving
            if issued is arriving:
                arriving = None
            if issued is not None:
                issued.wait = edge - NRM_EDGE - issued.accepted
                first_passes[edge] = issued
                if not issued.ambiguous:
                    issued.done = edge + RESULT_DELAY
                    unfinished -= not issued.filler
        if arriving is not None:
            queue.append(arriving)
        deepest = max(deepest, len(queue))

        # input port
        if not offering and pending:
            offering = source_valid is None or source_valid(edge)
        accepted = in_ready and offering
        if accepted:
            item = pending.popleft()
            offering = False
            item.accepted = edge
            at_nrm[edge + NRM_EDGE] = item
            if item.filler:
                filler_accepts.append(edge)
            else:
                unaccepted -= 1
                last_accept = edge
            if item.predicted and old_rule:
                old_requests[edge + PREDICTION_EDGE] = old_requests.get(edge + PREDICTION_EDGE, 0) + 1
            elif item.predicted:
                holes.add(edge + PREDICTION_HOLE)

        # prediction hole, repaid slots and in_tready for the next edge
        owed += old_requests.pop(edge, 0)
        if edge in holes:
            holes.discard(edge)
            last_cost = edge
        elif owed and not accepted:
            owed -= 1
            last_cost = edge
        owed += new_debt
        in_ready = owed == 0 and edge + 1 not in holes
        edge += 1

    # Input cycles of the run, from its first beat until its last slot is repaid, without the fillers.
    end = max(last_accept, last_cost) + 1
    if source_valid is None and len(filler_accepts) == FILLERS and filler_accepts[-1] < end:
        raise RuntimeError("the fillers did not keep the input busy until the run's last slot was repaid")
    fillers_inside = sum(accept < end for accept in filler_accepts)

    return {
        "fields": len(items),
        "predicted": sum(item.predicted for item in items),
        "unpredicted": sum(item.ambiguous and not item.predicted for item in items),
        "cycles": end - fillers_inside,
        "second passes": second_passes,
        "deadline": deadline,
        "worst latency": max(item.latency for item in items),
        "worst wait": max(item.wait for item in items),
        "deepest queue": deepest,
    }


# traffic

def pick(rng, slots, make, want):
    while True:
        field = model.parse(make(rng, slots), slots)
        if want(field):
            return field


def exact_fraction(rng, slots):
    return pick(rng, slots, cases.exact_fraction, lambda field: field.predicted)


def ordinary(rng, slots):
    return pick(rng, slots, cases.random_field, lambda field: field.status == 0 and not field.second_pass_needed)


def unpredicted(rng, slots):
    return pick(rng, slots, cases.near_halfway, lambda field: field.second_pass_needed and not field.predicted)


def mix(rng, slots, number, share):
    return [exact_fraction(rng, slots) if rng.random() < share else ordinary(rng, slots) for _ in range(number)]


def burst(rng, slots, length):
    before = [ordinary(rng, slots) for _ in range(200)]
    ambiguous = [unpredicted(rng, slots) for _ in range(length)]
    after = [ordinary(rng, slots) for _ in range(200)]
    return before + ambiguous + after


def steady_source(load, seed):
    """A new field at each edge with probability load."""
    rng = random.Random(seed)
    offers = []

    def source_valid(edge):
        while len(offers) <= edge:
            offers.append(rng.random() < load)
        return offers[edge]
    return source_valid


def bursty_source(load, mean_run, seed):
    """On and off runs, a mean of mean_run edges on, with a share load of edges on."""
    rng = random.Random(seed)
    leave_on = 1 / mean_run
    leave_off = leave_on * load / (1 - load)
    offers = [rng.random() < load]

    def source_valid(edge):
        while len(offers) <= edge:
            leave = leave_on if offers[-1] else leave_off
            offers.append(offers[-1] != (rng.random() < leave))
        return offers[edge]
    return source_valid


def random_search(rng, exact_pool, ordinary_pool, old_rule):
    """Random loads, source patterns and shares of exact fractions, one row for all trials."""
    total = {"fields": 0, "predicted": 0, "unpredicted": 0, "cycles": 0, "second passes": 0, "deadline": 0,
             "worst latency": 0, "worst wait": 0, "deepest queue": 0}
    full_mismatch = []
    escalating = []
    for trial in range(RANDOM_TRIALS):
        share = 1.0 if rng.random() < 0.2 else rng.random()
        fields = [rng.choice(exact_pool) if rng.random() < share else rng.choice(ordinary_pool)
                  for _ in range(RANDOM_FIELDS)]
        pattern = rng.choice(("full", "steady", "bursty"))
        load = 1.0 if pattern == "full" else rng.uniform(0.05, 0.98)
        seed = rng.randrange(1 << 30)
        if pattern == "full":
            source_valid = None
            label = f"trial {trial}: full load, share {share:.2f}"
        elif pattern == "steady":
            source_valid = steady_source(load, seed)
            label = f"trial {trial}: steady {load:.2f}, share {share:.2f}"
        else:
            mean_run = rng.uniform(2, 40)
            source_valid = bursty_source(load, mean_run, seed)
            label = f"trial {trial}: bursty {load:.2f} (runs of {mean_run:.0f}), share {share:.2f}"

        result = simulate(fields, source_valid, old_rule)
        for key in ("fields", "predicted", "unpredicted", "cycles", "second passes", "deadline"):
            total[key] += result[key]
        for key in ("worst latency", "worst wait", "deepest queue"):
            total[key] = max(total[key], result[key])
        if result["deadline"]:
            escalating.append(f"{label}: {result['deadline']} deadline escalations")
        if pattern == "full" and result["cycles"] != result["fields"] + result["second passes"]:
            full_mismatch.append(label)
    return total, escalating, full_mismatch


def row(name, result):
    columns = [result["fields"], result["predicted"], result["unpredicted"], result["cycles"],
               result["second passes"], result["deadline"], result["worst latency"], result["worst wait"],
               result["deepest queue"]]
    print(f"{name:28s}" + "".join(f"{value:>10}" for value in columns))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true",
                        help="play the old slot rule, in which idle edges repay predicted slots, and expect a failure")
    old_rule = parser.parse_args().self_test

    slots = model.slot_chars()
    rng = random.Random(21)
    zero = model.parse(b"0.00", slots)
    column = [exact_fraction(rng, slots) for _ in range(2000)]
    half = mix(rng, slots, 2000, 0.5)
    quarter = mix(rng, slots, 2000, 0.25)

    # name, fields, source, full load, predicted column or mix
    runs = [
        ("exact fraction column", column, None, True, True),
        ("50% exact fractions", half, None, True, True),
        ("25% exact fractions", quarter, None, True, True),
        ("zero column", [zero] * 2000, None, True, True),
        ("column at 90% load", column, steady_source(0.9, 31), False, True),
        ("column at 75% load", column, steady_source(0.75, 32), False, True),
        ("50% mix at 90% load", half, steady_source(0.9, 33), False, True),
        ("25% mix at 90% load", quarter, steady_source(0.9, 34), False, True),
        ("burst of 10 unpredicted", burst(rng, slots, 10), None, False, False),
        ("burst of 40 unpredicted", burst(rng, slots, 40), None, False, False),
    ]

    print(f"slot rule: {'old, idle edges repay predicted slots' if old_rule else 'own hole for every prediction'}")
    print(f"{'run':28s}" + "".join(f"{title:>10s}" for title in
                                   ("fields", "predicted", "unpredict", "cycles", "second", "deadline", "latency",
                                    "wait", "queue")))
    escalating = []
    mismatch = []
    worst_latency = 0
    for name, fields, source_valid, full_load, checked in runs:
        result = simulate(fields, source_valid, old_rule)
        row(name, result)
        worst_latency = max(worst_latency, result["worst latency"])
        if checked and result["deadline"]:
            escalating.append(f"{name}: {result['deadline']} deadline escalations")
        if full_load and result["cycles"] != result["fields"] + result["second passes"]:
            mismatch.append(name)

    exact_pool = [exact_fraction(rng, slots) for _ in range(1000)]
    ordinary_pool = [ordinary(rng, slots) for _ in range(1000)]
    total, search_escalating, search_mismatch = random_search(random.Random(41), exact_pool, ordinary_pool, old_rule)
    row(f"random search, {RANDOM_TRIALS} runs", total)
    worst_latency = max(worst_latency, total["worst latency"])
    escalating += search_escalating
    mismatch += search_mismatch

    # checks
    print()
    for line in escalating[:10]:
        print(f"deadline escalation, {line}")
    if len(escalating) > 10:
        print(f"and {len(escalating) - 10} more runs with deadline escalations")
    for name in mismatch[:10]:
        print(f"cycles != fields + second passes at full load, {name}")
    if len(mismatch) > 10:
        print(f"and {len(mismatch) - 10} more full-load runs with cycles != fields + second passes")
    failures = []
    if escalating:
        failures.append(f"{len(escalating)} predicted columns or mixes with deadline escalations")
    if worst_latency > LATENCY_LIMIT:
        failures.append(f"worst latency {worst_latency} over {LATENCY_LIMIT}")
    if mismatch:
        failures.append(f"{len(mismatch)} full-load columns or mixes with cycles != fields + second passes")
    print(f"worst latency {worst_latency}, limit {LATENCY_LIMIT}")
    print("FAIL: " + "; ".join(failures) if failures else "PASS")

    if old_rule:
        if escalating:
            print("self-test: the old rule gives deadline escalations, as expected")
            return 0
        print("self-test: the old rule was not caught")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
