#!/usr/bin/env python3
import argparse

LIMIT = 64
ROWS = (0, 1, 2)


# ISSUE LOGIC OF ONE RING INDEX
# A cycle of rxp_ring_index's issue with one look pick offered. Ops issue
# when neither S1 nor S3 is busy and wait while their row is in S2. A
# configuration op keeps cfg_busy until its S3. A look reserves the request
# entry at issue, seen two cycles later, and gets it back the cycle after the
# read port pops the request (0 to 3 cycles of port wait) or the cycle after
# S3 when it makes no request. Rows are symbols, and only equality with the
# row in S2 matters.
def step(state, choice, options):
    (s1, s2, s3, prefer_look, look_missed, cfg_busy, credit, reserved, back,
     report, config, pick, hold, look_gap, report_wait, config_wait) = state
    new_report, new_config, new_pick, makes_request, port_wait, withhold = choice
    if report is None:
        report = new_report
    if config is None:
        config = new_config
    if pick is None and hold == 0:
        pick = new_pick

    issue_free = s1 is None and s3 is None
    look_valid = pick is not None
    look_reservable = credit > 0
    look_can = look_valid and look_reservable and s2 != pick
    report_can = report is not None and s2 != report
    config_can = config is not None and cfg_busy == 0 and s2 != config
    look_due = look_missed and look_valid and look_reservable

    if options.arbitration == "released":
        cfg_go = issue_free and config_can
    else:
        cfg_go = issue_free and config_can and not look_due
    report_go = issue_free and not cfg_go and report_can and not (look_can and prefer_look)
    look_take = issue_free and not cfg_go and look_can and not (report_can and not prefer_look)
    if options.arbitration == "released":
        report_reserves = report_go and look_reservable
    else:
        report_reserves = report_go and look_reservable and not look_valid

    issued = None
    if cfg_go:
        issued = config
    elif report_go:
        issued = report
    elif look_take:
        issued = pick

    # request entry
    credit_next = credit - (1 if reserved else 0)
    back_next = back
    if back is not None:
        back_next = back - 1
        if back_next == 0:
            credit_next += 1
            back_next = None
    reserved_next = look_take or report_reserves
    if reserved_next:
        back_next = (4 + port_wait) if makes_request else 3

    # arbitration state
    cfg_busy_next = 3 if cfg_go else max(cfg_busy - 1, 0)
    prefer_next = prefer_look
    if report_go:
        prefer_next = True
    elif look_take:
        prefer_next = False
    missed_next = (look_missed or (issue_free and look_valid and look_reservable and not look_can)) and not look_take

    # the scan offers no pick for four cycles after its own
    if look_take:
        hold_next = 4 if withhold else 0
    else:
        hold_next = max(hold - 1, 0)

    report_next = None if report_go else report
    config_next = None if cfg_go else config
    pick_next = None if look_take else pick
    return (issued, s1, s2, prefer_next, missed_next, cfg_busy_next, credit_next, reserved_next, back_next,
            report_next, config_next, pick_next, hold_next,
            0 if look_take else look_gap + 1,
            report_wait + 1 if report_next is not None else 0,
            config_wait + 1 if config_next is not None else 0)


def canonical(state):
    names = {}

    def name(row):
        if row is None:
            return None
        if row not in names:
            names[row] = len(names)
        return names[row]

    (s1, s2, s3, prefer, missed, cfg_busy, credit, reserved, back, report, config, pick, hold, *waits) = state
    return (name(s1), name(s2), name(s3), prefer, missed, cfg_busy, credit, reserved, back,
            name(report), name(config), name(pick), hold, *waits)


def search(options):
    other_rows = ROWS if options.row_conflicts else (1, 2)
    pick_rows = ROWS if options.row_conflicts else (0,)
    report_rows = ((None,) + other_rows) if options.reports else (None,)
    config_rows = ((None,) + other_rows) if options.config else (None,)
    withholds = (False, True) if options.scan_wait else (False,)
    choices = [(r, c, p, q, w, h) for r in report_rows for c in config_rows for p in pick_rows
               for q in (False, True) for w in range(options.port_wait + 1) for h in withholds]
    start = (None, None, None, False, False, 0, 1, False, None, None, None, None, 0, 0, 0, 0)
    seen = {start}
    frontier = [start]
    worst = [0, 0, 0]
    while frontier:
        following = []
        for state in frontier:
            for choice in choices:
                new = step(state, choice, options)
                if options.row_conflicts:
                    new = canonical(new)
                waits = new[-3:]
                worst = [max(a, b) for a, b in zip(worst, waits)]
                if max(waits) > LIMIT or new in seen:
                    continue
                seen.add(new)
                following.append(new)
        frontier = following
    return worst, len(seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arbitration", choices=("released", "eco"), default="eco")
    parser.add_argument("--no-config", dest="config", action="store_false")
    parser.add_argument("--no-reports", dest="reports", action="store_false")
    parser.add_argument("--no-row-conflicts", dest="row_conflicts", action="store_false")
    parser.add_argument("--no-scan-wait", dest="scan_wait", action="store_false")
    parser.add_argument("--port-wait", type=int, default=3)
    options = parser.parse_args()

    worst, states = search(options)
    shown = ["unbounded" if value > LIMIT else "%d cycles" % (value + 1) for value in worst]
    print("look to look %s, report offered to taken %s, configuration op offered to taken %s (%d states)"
          % (shown[0], shown[1], shown[2], states))


if __name__ == "__main__":
    main()
