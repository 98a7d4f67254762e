#!/usr/bin/env python3
import argparse
import sys

FRESH = 90


# ISSUE LOGIC OF ONE RING INDEX
# A cycle of rxp_ring_index's issue with one look pick offered. Ops issue
# when neither S1 nor S3 is busy and wait while their row is in S2. A
# configuration op keeps cfg_busy until its S3. A look reserves the request
# entry at issue, seen two cycles later, and gets it back the cycle after the
# read port pops the request (0 to 3 cycles of port wait) or the cycle after
# S3 when it makes no request. Rows are symbols, and only equality with the
# row in S2 matters.
#
# With item places, a configuration op or a look also reserves one of the
# two places. The place comes back the cycle after S3 when the op makes no
# item, or the cycle after the fill port pops the item, which it may do at
# any time. Cycles in which both places hold items and cycles in which
# dr_ready holds the request back weigh nothing.
#
# Release 1.1 has no scan. The map offers a pick --pick-delay cycles after a
# take and may offer nothing while no row wants a look. Its pick stays until
# it is taken. A configuration op, a report or a pick that was offered in a
# free cycle and did not issue sets its missed flag. With no holder, the
# first class with its flag set after the last holder, in the order
# configuration, report, look, becomes the holder. Only the holder issues
# until it has issued or is no longer pending.
#
# In 1.1-due the pick follows the want bits and may move to any row before it
# is taken. A pick that lost a free cycle to its row, or to a configuration op
# that took the last item place, holds configuration ops back while the
# request entry is free. A report that lost a free cycle to its row, or to a
# configuration op on its row, does so too.
CLASSES = ("config", "report", "look")


def successors(state, options):
    report, config, pick, hold = state[14:18]
    release11 = options.arbitration in ("1.1", "1.1-due")
    moves = options.arbitration == "1.1-due" and options.pick_moves

    for report_arrived in arrivals(state, report is None and options.reports, options.report_rows, ()):
        after_report = fresh_rows(report_arrived)
        for config_arrived in arrivals(state, config is None and options.config, options.config_rows, after_report):
            after_config = fresh_rows(report_arrived, config_arrived)
            if pick is None and hold == 0:
                picks = options.pick_rows(state, after_config) + ((None,) if release11 else ())
            elif pick is not None and moves:
                picks = options.pick_rows(state, after_config)
            else:
                picks = (pick,)
            for pick_now in picks:
                yield from cycle(state, report_arrived, config_arrived, pick_now, options)


def arrivals(state, empty, rows, new_rows):
    if not empty:
        return (None,)
    return (None,) + rows(state, new_rows)


def fresh_rows(*rows):
    return tuple(row for row in rows if row is not None and row >= FRESH)


def cycle(state, report, config, pick, options):
    (s1, s2, s3, prefer_look, look_missed, report_missed, cfg_busy, credit, reserved, back,
     stalls, item_credit, item_reserved, items, old_report, old_config, old_pick, hold,
     config_missed, holder, last_holder) = state
    if old_report is not None:
        report = old_report
    if old_config is not None:
        config = old_config
    release11 = options.arbitration == "1.1-due"
    holding = options.arbitration == "1.1"
    s2_row = s2[0] if s2 is not None else None

    issue_free = s1 is None and s3 is None
    look_valid = pick is not None
    item_free = item_credit > 0 or not options.item_places
    look_reservable = credit > 0 and item_free
    look_can = look_valid and look_reservable and s2_row != pick
    report_can = report is not None and s2_row != report
    config_can = config is not None and cfg_busy == 0 and s2_row != config and item_free
    look_due = look_missed and look_valid and look_reservable
    if release11:
        look_due = look_missed and look_valid and credit > 0
    report_due = report_missed and report is not None

    if options.arbitration in ("released", "1.1"):
        cfg_go = issue_free and config_can
    elif options.arbitration == "eco":
        cfg_go = issue_free and config_can and not look_due
    else:
        cfg_go = issue_free and config_can and not look_due and not report_due
    report_go = issue_free and not cfg_go and report_can and not (look_can and prefer_look)
    look_take = issue_free and not cfg_go and look_can and not (report_can and not prefer_look)

    # holder
    if holding and holder is not None:
        cfg_go = issue_free and config_can and holder == "config"
        report_go = issue_free and report_can and holder == "report"
        look_take = issue_free and look_can and holder == "look"
    if options.arbitration == "released":
        report_reserves = report_go and look_reservable
    else:
        report_reserves = report_go and look_reservable and not look_valid
    reserve_request = look_take or report_reserves
    reserve_item = options.item_places and (cfg_go or reserve_request)

    # arbitration state
    cfg_busy_next = 3 if cfg_go else max(cfg_busy - 1, 0)
    prefer_next = prefer_look
    if report_go:
        prefer_next = True
    elif look_take:
        prefer_next = False
    lost = issue_free and look_valid and look_reservable and not look_can
    if release11:
        last_place = options.item_places and item_credit == 1
        lost = issue_free and look_valid and credit > 0 and (s2_row == pick or (cfg_go and last_place))
    missed_next = (look_missed or lost) and not look_take
    if release11:
        report_lost = issue_free and report is not None and (s2_row == report or (cfg_go and config == report))
        report_missed_next = (report_missed or report_lost) and not report_go
    else:
        report_missed_next = False
    config_missed_next = False
    holder_next = holder
    last_next = last_holder
    if holding:
        offered = {"config": issue_free and config is not None and cfg_busy == 0 and item_free,
                   "report": issue_free and report is not None,
                   "look": issue_free and look_valid and look_reservable}
        pending = {"config": config is not None, "report": report is not None, "look": look_valid}
        went = {"config": cfg_go, "report": report_go, "look": look_take}
        missed = {"config": config_missed, "report": report_missed, "look": look_missed}
        config_missed_next, report_missed_next, missed_next = (
            pending[name] and not went[name] and (missed[name] or offered[name]) for name in CLASSES)
        if holder is not None:
            if went[holder] or not pending[holder]:
                holder_next = None
                last_next = holder
        else:
            start = CLASSES.index(last_holder) + 1
            for name in CLASSES[start:] + CLASSES[:start]:
                if missed[name] and not went[name]:
                    holder_next = name
                    break

    # item places
    if s3 is not None and s3[1] == "release":
        item_credit += 1
    if item_reserved:
        item_credit -= 1
    items_next = items + (1 if s3 is not None and s3[1] == "push" else 0)
    excluded_items = options.item_places and items == 2
    pops = (False, True) if items > 0 else (False,)

    # request entry
    credit_base = credit - (1 if reserved else 0)
    back_stall = (False, True) if (back is not None and stalls) else (False,)

    # outcome of the issued op
    if reserve_request:
        if options.item_places:
            outcomes = [("request", wait) for wait in range(options.port_wait + 1)] + [("notice", 0), ("none", 0)]
        else:
            outcomes = [("request", wait) for wait in range(options.port_wait + 1)] + [("none", 0)]
    elif cfg_go and options.item_places:
        outcomes = [("item", 0), ("none", 0)]
    else:
        outcomes = [("none", 0)]

    if look_take:
        if holding:
            holds = (options.pick_delay - 1,)
        elif release11:
            holds = range(options.pick_delay)
        else:
            holds = (0, 4) if options.scan_wait else (0,)
    else:
        holds = (max(hold - 1, 0),)

    issued_row = config if cfg_go else report if report_go else pick if look_take else None
    report_next = None if report_go else report
    config_next = None if cfg_go else config
    pick_next = None if look_take else pick
    kind = "config" if cfg_go else "report" if report_go else "look" if look_take else None
    labels_base = (look_take, report_next is not None, config_next is not None,
                   pick is None and hold == 0, old_pick is None and pick is not None,
                   old_pick is not None and pick != old_pick, kind,
                   (report, config, pick) if options.trace else None)

    for outcome, wait in outcomes:
        if reserve_item:
            effect = "push" if outcome in ("item", "notice") else "release"
        else:
            effect = None
        issued = (issued_row, effect) if issued_row is not None else None
        for stall in back_stall:
            credit_next = credit_base
            back_next = back
            stalls_next = stalls
            if back is not None and not stall:
                back_next = back - 1
                if back_next == 0:
                    credit_next += 1
                    back_next = None
                    stalls_next = False
            if reserve_request:
                back_next = (4 + wait) if outcome == "request" else 3
                stalls_next = outcome == "request" and options.port_stalls
            for pop in pops:
                item_credit_next = item_credit + (1 if pop else 0)
                for hold_next in holds:
                    new = (issued, s1, s2, prefer_next, missed_next, report_missed_next, cfg_busy_next,
                           credit_next, reserve_request, back_next, stalls_next,
                           item_credit_next, reserve_item, items_next - (1 if pop else 0),
                           report_next, config_next, pick_next, hold_next,
                           config_missed_next, holder_next, last_next)
                    excluded = excluded_items or stall
                    yield new, labels_base + (excluded,)


# ROW SYMBOLS
# Rows are renamed in order of appearance, so states that differ only in
# their names are one. A new op may name any row in flight or waiting, or a
# row that none of them has. The fixed rows of --legacy-rows are the three
# names 0, 1 and 2 of the first version of this search.
def row_names(state):
    s1, s2, s3 = state[0:3]
    names = []
    for row in (s1[0] if s1 else None, s2[0] if s2 else None, state[14], state[15], state[16]):
        if row is not None and row not in names:
            names.append(row)
    return tuple(names)


def canonical(state, legacy):
    names = {}

    def name(row):
        if row is None:
            return None
        if row not in names:
            names[row] = len(names)
        return names[row]

    def stage(op):
        return None if op is None else (name(op[0]), op[1])

    s1, s2, s3 = state[0:3]
    s1 = stage(s1)
    s2 = stage(s2)
    s3 = stage(s3) if legacy else (None if s3 is None else (None, s3[1]))
    report, config, pick = (name(row) for row in state[14:17])
    return (s1, s2, s3) + state[3:14] + (report, config, pick) + state[17:]


def make_rows(options):
    if not options.row_conflicts:
        options.report_rows = options.config_rows = lambda state, new_rows: (1, 2)
        options.pick_rows = lambda state, new_rows: (0,)
    elif options.legacy_rows:
        options.report_rows = options.config_rows = options.pick_rows = lambda state, new_rows: (0, 1, 2)
    else:
        options.report_rows = options.config_rows = options.pick_rows = \
            lambda state, new_rows: row_names(state) + new_rows + (FRESH + len(new_rows),)


# GRAPH
def explore(options):
    start = (None, None, None, False, False, False, 0, 1, False, None, False,
             2, False, 0, None, None, None, 0, False, None, "look")
    index = {start: 0}
    states = [start]
    edges = []
    position = 0
    while position < len(states):
        state = states[position]
        out = {}
        for new, labels in successors(state, options):
            if options.row_conflicts:
                new = canonical(new, options.legacy_rows)
            if new not in index:
                index[new] = len(states)
                states.append(new)
            out[(index[new], labels)] = True
        edges.append(list(out))
        position += 1
    return states, edges


# LONGEST RUNS
# A measure runs along edges that keep it going and ends at an edge that
# stops it. Each kept edge weighs one cycle unless it is excluded. A loop
# of kept edges with any weight makes the measure unbounded.
def longest(edges, starts, keep, weigh):
    count = len(edges)
    component = [-1] * count
    low = [0] * count
    number = [-1] * count
    on_stack = [False] * count
    stack = []
    counter = 0
    components = 0
    for root in range(count):
        if number[root] >= 0:
            continue
        work = [(root, iter(edges[root]))]
        number[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack[root] = True
        while work:
            node, children = work[-1]
            advanced = False
            for target, labels in children:
                if not keep(labels):
                    continue
                if number[target] < 0:
                    number[target] = low[target] = counter
                    counter += 1
                    stack.append(target)
                    on_stack[target] = True
                    work.append((target, iter(edges[target])))
                    advanced = True
                    break
                if on_stack[target]:
                    low[node] = min(low[node], number[target])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == number[node]:
                while True:
                    member = stack.pop()
                    on_stack[member] = False
                    component[member] = components
                    if member == node:
                        break
                components += 1

    # Components come out with every successor before its predecessors.
    infinite = [False] * components
    for node in range(count):
        for target, labels in edges[node]:
            if keep(labels) and component[target] == component[node] and weigh(labels):
                infinite[component[node]] = True
    members = [[] for _ in range(components)]
    for node in range(count):
        members[component[node]].append(node)
    best = [0] * components
    for current in range(components):
        value = 0
        for node in members[current]:
            for target, labels in edges[node]:
                if not keep(labels) or component[target] == current:
                    continue
                if infinite[component[target]]:
                    infinite[current] = True
                value = max(value, best[component[target]] + weigh(labels))
        best[current] = value
    worst = 0
    first = None
    for node in starts:
        if infinite[component[node]]:
            return None, walk(edges, node, component, infinite, best, keep, weigh)
        if first is None or best[component[node]] > worst:
            worst = best[component[node]]
            first = node
    return worst, (walk(edges, first, component, infinite, best, keep, weigh) if first is not None else [])


# A longest run, or a run into a loop and once round it, for --trace.
def walk(edges, node, component, infinite, best, keep, weigh):
    steps = []
    while True:
        here = component[node]
        if infinite[here]:
            loop = inner_loop(edges, node, component, keep, weigh)
            if loop is not None:
                return steps + loop
            goal = (lambda labels, there: there != here and infinite[there])
        else:
            goal = (lambda labels, there: there != here and best[there] + weigh(labels) == best[here])
        route = inner_route(edges, node, component, keep, goal)
        if route is None:
            return steps
        steps += route
        node = route[-1][1]


def inner_route(edges, node, component, keep, goal):
    here = component[node]
    parent = {node: None}
    queue = [node]
    for current in queue:
        for target, labels in edges[current]:
            if not keep(labels):
                continue
            if goal(labels, component[target]):
                route = [(current, target, labels)]
                while parent[current] is not None:
                    route.insert(0, parent[current])
                    current = parent[current][0]
                return route
            if component[target] == here and target not in parent:
                parent[target] = (current, target, labels)
                queue.append(target)
    return None


def inner_loop(edges, node, component, keep, weigh):
    here = component[node]
    for source in range(len(edges)):
        if component[source] != here:
            continue
        for target, labels in edges[source]:
            if keep(labels) and component[target] == here and weigh(labels):
                into = route_between(edges, node, source, here, component, keep)
                back = route_between(edges, target, source, here, component, keep)
                return into + [(source, target, labels)] + back
    return None


def route_between(edges, source, goal, here, component, keep):
    parent = {source: None}
    queue = [source]
    for current in queue:
        if current == goal:
            break
        for target, labels in edges[current]:
            if keep(labels) and component[target] == here and target not in parent:
                parent[target] = (current, target, labels)
                queue.append(target)
    route = []
    current = goal
    while parent[current] is not None:
        route.insert(0, parent[current])
        current = parent[current][0]
    return route


TAKE, REPORT_WAITS, CONFIG_WAITS, MAP_EMPTY, PICK_NEW, MOVED, KIND, SEEN, EXCLUDED = range(9)


def measure(options):
    states, edges = explore(options)
    after_take = {0}
    after_offer = set()
    for out in edges:
        for target, labels in out:
            if labels[TAKE]:
                after_take.add(target)
            if labels[PICK_NEW] and not labels[TAKE]:
                after_offer.add(target)
    every = range(len(states))

    weigh = (lambda labels: 0 if labels[EXCLUDED] else 1)
    if options.arbitration in ("1.1", "1.1-due"):
        look_keep = (lambda labels: not labels[TAKE] and not labels[MAP_EMPTY])
    else:
        look_keep = (lambda labels: not labels[TAKE])
    look, look_walk = longest(edges, after_take, look_keep, weigh)
    offer, offer_walk = longest(edges, after_offer, look_keep, weigh) if after_offer else (-1, [])
    # A holder that waits for an item place also holds the report, so 1.1
    # leaves out the same cycles for reports as for looks.
    report_weigh = weigh if options.arbitration == "1.1" else (lambda labels: 1)
    report, report_walk = longest(edges, every, lambda labels: labels[REPORT_WAITS], report_weigh)
    config, config_walk = longest(edges, every, lambda labels: labels[CONFIG_WAITS], weigh)
    walks = {"look": look_walk, "offer": offer_walk, "report": report_walk, "config": config_walk}
    if options.trace:
        print_walk(states, walks[options.trace])

    # A pick that moves is charged move_cost cycles, which come back as one
    # take each in the bound, so the intervals are searched with the moves
    # paid for. The smallest charge that leaves them bounded is kept.
    move_cost = 0
    if options.arbitration == "1.1-due" and options.pick_moves:
        for move_cost in range(9):
            charged = (lambda labels, cost=move_cost: weigh(labels) - (cost if labels[MOVED] else 0))
            look = longest_charged(edges, after_take, look_keep, charged)
            offer = longest_charged(edges, after_offer, look_keep, charged)
            if look is not None and offer is not None:
                break

    # The offer's own cycle counts, as the first cycle of a waiting report does.
    results = {"look": look, "offer": None if offer is None else offer + 1, "report": report, "config": config,
               "move": move_cost}
    return results, len(states)


# Longest run with some edges weighing less than nothing, by relaxation. Runs
# of these graphs are tens of edges long, so a run past LIMIT is a loop.
LIMIT = 2000


def longest_charged(edges, starts, keep, weigh):
    best = {node: 0 for node in starts}
    work = list(starts)
    queued = set(work)
    while work:
        node = work.pop()
        queued.discard(node)
        for target, labels in edges[node]:
            if not keep(labels):
                continue
            value = best[node] + weigh(labels)
            if value > best.get(target, -LIMIT):
                if value > LIMIT:
                    return None
                best[target] = value
                if target not in queued:
                    queued.add(target)
                    work.append(target)
    return max(best.values())


STATE_NAMES = ("s1", "s2", "s3", "prefer_look", "look_missed", "report_missed", "cfg_busy", "credit",
               "reserved", "back", "stalls", "item_credit", "item_reserved", "items", "report", "config",
               "pick", "hold", "config_missed", "holder", "last_holder")
SHOWN = STATE_NAMES[:14] + STATE_NAMES[18:20]


def print_walk(states, steps):
    for number, (source, target, labels) in enumerate(steps):
        state = states[source]
        shown_fields = " ".join("%s=%s" % (name, value) for name, value in zip(SHOWN, state[:14] + state[18:20])
                                if value is not None and value is not False
                                and (value != 0 or name in ("credit", "item_credit")))
        seen = " ".join("%s=%s" % (name, "-" if row is None else "new" if row >= FRESH else row)
                        for name, row in zip(("report", "config", "pick"), labels[SEEN]))
        print("%3d %-6s%-9s %s | %s" % (number, labels[KIND] or "-", " excluded" if labels[EXCLUDED] else "",
                                        seen, shown_fields))


# The first version printed cycles counted inclusive of the taking cycle, and
# so do these: an op taken in the cycle it is offered shows 1 cycle.
def shown(value):
    return "unbounded" if value is None else "%d cycles" % (value + 1)


# From the asking op's S3: its write at S4, 513 takes and the look's S3. The
# pick shows the want bits of two cycles before, so a take can pass a row
# whose bit was just set, and that row waits one take more than a round.
# The first take follows the write, and the take after the row's first look
# follows the row's own write, within the pick delay and the offer's wait.
# A move goes to a row that is taken before the look, except a move in the
# cycle after the row's bit was set, so there are at most 514 to pay for.
def bound(results, options):
    interval = results["look"] + 1
    offer = results["offer"]
    first = max(interval, options.pick_delay + offer)
    after_own_row = max(interval, 4 + options.pick_delay + offer)
    return 1 + first + 511 * interval + after_own_row + 3 + 514 * results["move"]


LOADS = (("looks alone", False, False), ("looks and reports", True, False),
         ("looks, reports and configuration ops", True, True))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arbitration", choices=("released", "eco", "1.1-due", "1.1"), default="eco")
    parser.add_argument("--no-config", dest="config", action="store_false")
    parser.add_argument("--no-reports", dest="reports", action="store_false")
    parser.add_argument("--no-row-conflicts", dest="row_conflicts", action="store_false")
    parser.add_argument("--no-scan-wait", dest="scan_wait", action="store_false")
    parser.add_argument("--no-item-places", dest="item_places", action="store_false")
    parser.add_argument("--no-port-stalls", dest="port_stalls", action="store_false")
    parser.add_argument("--no-pick-moves", dest="pick_moves", action="store_false")
    parser.add_argument("--legacy-rows", action="store_true")
    parser.add_argument("--port-wait", type=int, default=3)
    parser.add_argument("--pick-delay", type=int, default=2)
    parser.add_argument("--loads", action="store_true")
    parser.add_argument("--trace", choices=("look", "offer", "report", "config"))
    options = parser.parse_args()
    make_rows(options)

    if not options.loads:
        results, states = measure(options)
        print("look to look %s, report offered to taken %s, configuration op offered to taken %s (%d states)"
              % (shown(results["look"]), shown(results["report"]), shown(results["config"]), states))
        if options.arbitration in ("1.1", "1.1-due"):
            print("pick offered to taken %s" % shown(results["offer"]))
            if results["move"]:
                print("each move of the pick charged %d cycles" % results["move"])
            if results["look"] is not None and results["offer"] is not None:
                print("bound from the asking op's S3 to the look's S3 %d cycles" % bound(results, options))
        return 0

    for name, reports, config in LOADS:
        options.reports = reports
        options.config = config
        results, states = measure(options)
        line = "%s: look to look %s" % (name, shown(results["look"]))
        if reports:
            line += ", report offered to taken %s" % shown(results["report"])
        if config:
            line += ", configuration op offered to taken %s" % shown(results["config"])
        if options.arbitration in ("1.1", "1.1-due"):
            line += ", pick offered to taken %s" % shown(results["offer"])
            if results["move"]:
                line += " and %d a move" % results["move"]
            if results["look"] is not None and results["offer"] is not None:
                line += ", bound %d cycles" % bound(results, options)
        print(line + " (%d states)" % states)
    return 0


if __name__ == "__main__":
    sys.exit(main())
