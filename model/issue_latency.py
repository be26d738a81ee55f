#!/usr/bin/env python3
"""Owned-line latency of the issue rules, searched over every order of events.

Usage: issue_latency.py RULES [BOUND]
RULES is "urgent" (urgent heads keep their half, a line write completes with
its first beat) or "heads_first" (a waiting head goes ahead of the request in
D2, and a line write completes with its lower beat). The run prints the number
of states, the worst latency of a tracked request and, when it is over the
bound (10), the cycles that lead to it, and exits 1.
"""
import itertools
import sys
from collections import deque

RULES = sys.argv[1]
BOUND = int(sys.argv[2]) if len(sys.argv) > 2 else 10
if RULES not in ("urgent", "heads_first"):
    sys.exit(f"unknown rules {RULES}")
URGENT = RULES == "urgent"

LOWER, UPPER, LINE = 0, 1, 2
NAMES = {LOWER: "lower", UPPER: "upper", LINE: "line"}
LIST, DIRECT, NOLINE = 0, 1, 2
ROUTES = {LIST: "list", DIRECT: "direct", NOLINE: "noline"}
AGE_CAP = 16

# A request is (kind, route, tracked). Route DIRECT may issue from D2 (its line
# is OWNED or BUSY with no waiters), LIST is accepted by D2 at once (it joins a
# list or allocates, and comes back, if at all, as one of the free heads below),
# and NOLINE completes in D2 as UNSUPPORTED or RETRY, which takes the cycle's
# issue. Only direct requests are tracked, and a tracked request is never
# covered, since no older request is open on its line.
# A header in D1 is (kind, direct, tracked, beat).
#
# State, at the start of a cycle:
#   issues   per half, bit k set when an operation issued there k+1 cycles ago
#   second   forced second beat of a line write: (half, tracked, completes)
#   d1, d2   headers in D1, request in D2
#   urgent   urgent heads, oldest first: (kind, tracked)
#   backlog  a ready candidate was left waiting in the last cycle
#   age      cycles since the tracked request's header read, -1 when none


def halves(kind):
    return (LOWER, UPPER) if kind == LINE else (kind,)


def eligible(kind, covered, w0, x2):
    """Whether an operation can issue now, and whether a line write goes upper first."""
    if kind == LINE:
        lower_first = (covered or not w0[LOWER]) and not x2[UPPER]
        upper_first = (covered or not w0[UPPER]) and not x2[LOWER]
        return (lower_first or upper_first), not lower_first
    return bool(covered or not w0[kind]), False


def successors(state):
    issues, second, d1, d2, urgent, backlog, age = state
    w0 = [(issues[h] >> 3) & 1 for h in (LOWER, UPPER)]
    x2 = [(issues[h] >> 2) & 1 for h in (LOWER, UPPER)]

    kept = [False, False]
    for kind, _ in urgent:
        for h in halves(kind):
            kept[h] = True
    # under the urgent rules a direct request waits in d2 while its half is kept,
    # and a noline request while any urgent head waits
    d2_waits = False
    if URGENT and d2 is not None and d2[1] == DIRECT:
        d2_waits = (kept[LOWER] or kept[UPPER]) if d2[0] == LINE else kept[d2[0]]
    if URGENT and d2 is not None and d2[1] == NOLINE:
        d2_waits = bool(urgent)
    d2_candidate = d2 is not None and d2[1] == DIRECT and not d2_waits
    noline = d2 is not None and d2[1] == NOLINE and not d2_waits
    heads_free = not (URGENT and (urgent or d2_candidate))

    candidates = [("urgent", i, kind, tracked) for i, (kind, tracked) in enumerate(urgent)]
    if d2_candidate:
        candidates.append(("d2", 0, d2[0], d2[2]))
    cover_choices = [[False] if c[3] else [False, True] for c in candidates]
    free_heads = [None] + [(kind, covered) for kind in (LOWER, UPPER, LINE) for covered in (False, True)]

    # header reads
    front_waits = bool(d1) and d1[0][0] == LINE and d1[0][3] == 0 and len(d1) == 1
    can_read = len(d1) < 2 and (not backlog or front_waits)
    if not can_read:
        reads = [None]
    elif front_waits:
        first = d1[0]
        reads = [(LINE, first[1], first[2], 1)]
    else:
        reads = [None] + [(kind, route, False, 0) for kind in (LOWER, UPPER, LINE) for route in ROUTES]
        if age < 0:
            reads += [(kind, DIRECT, True, 0) for kind in (LOWER, UPPER, LINE)]

    for covers in itertools.product(*cover_choices):
        for head in (free_heads if heads_free else [None]):
            # pick
            fire = None
            flip = False
            if second is None and not noline:
                ready = []
                for candidate, covered in zip(candidates, covers):
                    ok, upper_first = eligible(candidate[2], covered, w0, x2)
                    if ok:
                        ready.append((candidate, upper_first))
                head_ok = False
                if head is not None:
                    head_ok, head_flip = eligible(head[0], head[1], w0, x2)
                urgent_ready = [r for r in ready if r[0][0] == "urgent"]
                d2_ready = [r for r in ready if r[0][0] == "d2"]
                if URGENT:
                    order = urgent_ready + d2_ready + ([(("head", 0, head[0], False), head_flip)] if head_ok else [])
                else:
                    order = ([(("head", 0, head[0], False), head_flip)] if head_ok else []) + urgent_ready + d2_ready
                if order:
                    fire, flip = order[0]

            issued = [0, 0]
            next_second = None
            done = None
            next_urgent = list(urgent)
            if second is not None:
                half, tracked, completes = second
                issued[half] = 1
                if tracked and completes:
                    done = age + 4
            elif fire is not None:
                source, index, kind, tracked = fire
                if kind == LINE:
                    first_half = UPPER if flip else LOWER
                    issued[first_half] = 1
                    completes_first = URGENT or not flip
                    if tracked and completes_first:
                        done = age + 4
                    next_second = (1 - first_half, tracked, not completes_first)
                else:
                    issued[kind] = 1
                    if tracked:
                        done = age + 4
                if source == "urgent":
                    next_urgent.pop(index)

            # d2: a candidate that did not issue becomes an urgent head (a plain head
            # under the old rules, picked ahead of d2 like the free heads)
            d2_accepted = d2 is None
            if d2 is not None and not d2_waits:
                d2_accepted = True
                if d2_candidate and (fire is None or fire[0] != "d2"):
                    next_urgent.append((d2[0], d2[2]))
            next_backlog = any(c != fire for c in candidates)

            # d1 advances into d2
            next_d1 = list(d1)
            next_d2 = None if d2_accepted else d2
            if d1 and d2_accepted and not front_waits:
                front = d1[0]
                pair = front[0] == LINE and front[3] == 0
                next_d2 = front[0:3]
                next_d1 = list(d1[2:] if pair else d1[1:])

            for read in reads:
                later_d1 = next_d1 + ([read] if read is not None else [])
                tracked_read = read is not None and read[2] and read[3] == 0
                if tracked_read:
                    next_age = 1
                elif done is not None or age < 0:
                    next_age = -1
                else:
                    next_age = min(age + 1, AGE_CAP)
                next_issues = tuple(((issues[h] << 1) | issued[h]) & 0xF for h in (LOWER, UPPER))
                yield (next_issues, next_second, tuple(later_d1), next_d2, tuple(next_urgent), next_backlog,
                       next_age), done


def describe(state):
    issues, second, d1, d2, urgent, backlog, age = state

    def request(r):
        return ("*" if r[2] else "") + NAMES[r[0]] + "/" + ROUTES[r[1]]

    ports = " ".join(f"{NAMES[h]} " + "".join(str((issues[h] >> k) & 1) for k in range(4)) for h in (LOWER, UPPER))
    return (f"age {age:3d}  issued (last 4 cycles) {ports}  second {second}  "
            f"d1 {[request(x) + ' beat ' + str(x[3]) for x in d1]}  d2 {request(d2) if d2 else '-'}  "
            f"urgent {[('*' if t else '') + NAMES[k] for k, t in urgent]}  backlog {int(backlog)}")


def main():
    start = ((0, 0), None, (), None, (), False, -1)
    parent = {start: None}
    queue = deque([start])
    worst = 0
    witness = None
    while queue:
        state = queue.popleft()
        for following, done in successors(state):
            if done is not None and done > worst:
                worst, witness = done, state
            if following not in parent:
                parent[following] = state
                queue.append(following)
    print(f"issue model, rules {RULES}: {len(parent)} states, worst owned-line latency {worst} cycles, bound {BOUND}")
    if worst > BOUND:
        trace = []
        state = witness
        while state is not None:
            trace.append(state)
            state = parent[state]
        print("cycles before the worst completion, the last issues the tracked request (*):")
        for state in list(reversed(trace))[-14:]:
            print("  " + describe(state))
        print(f"ISSUE MODEL FAIL: {worst} cycles over the bound of {BOUND}")
        sys.exit(1)
    print("ISSUE MODEL PASS")


main()
