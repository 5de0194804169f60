"""Framing, swap and FIR model of the fir and tapload units.

Edge 0 is the first clk_fir edge that can accept a word after a reset. A word
offered before edge e is accepted at edge e and processed at edge e + 1.
"""

from dataclasses import dataclass, field

BURST_LATENCY = 137
MUTE_LATENCY = 4
CHECK_DELAY = 2
MARGIN = 8


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def stored_sample(x24):
    return sat(rnd(x24, 8), 16)


@dataclass
class Segment:
    words: list = field(default_factory=list)      # (edge, ch, x24)
    taps: list = field(default_factory=list)       # (avail, parity, first, tap16, block or None)
    mute: list = field(default_factory=list)       # (edge, value), holds from that edge on
    space: list = field(default_factory=list)      # (edge, value)
    quiet: list = field(default_factory=list)      # edges at which both units must be idle
    end: int = 0                                   # last edge of the segment is end - 1
    reset: bool = False                            # reset asserted before edge `end`
    init_reset: int = 0                            # reset this many cycles after release, no traffic


@dataclass
class Result:
    outputs: list = field(default_factory=list)    # (edge, speaker, data24, ch3 edge)
    pushes: list = field(default_factory=list)     # (edge, word21)
    drops: list = field(default_factory=list)      # edges
    checks: list = field(default_factory=list)     # (edge, outcome, block of the swapped set)
    check_flags: list = field(default_factory=list)  # (parity, expected) of each check
    completed: dict = field(default_factory=dict)  # block: edge at which its set was complete
    counts: tuple = (0, 0, 0)


def level_at(changes, edge, default):
    value = default
    for at, level in changes:
        if at <= edge:
            value = level
    return value


class ModelError(Exception):
    pass


def run_framing(seg):
    """Framing, history writes, block counting and check times.

    Returns the accepted channel 3 words, the checks as (edge, parity,
    expected), the sample FIFO pushes, the drops and the edge at which the
    last word of each block was pushed.
    """
    good = False
    next_ch = 0
    store = [0] * 8
    running_until = -1
    period_count = 0
    parity = 0
    blocks_done = 0
    check_due = False
    accepts = []
    checks = []
    pushes = []
    drops = []
    block_ends = []
    last_edge = None

    for edge, ch, x24 in sorted(seg.words):
        if last_edge is not None and edge <= last_edge:
            raise ModelError(f"two words at edge {edge}")
        last_edge = edge
        done = edge + 1
        x16 = stored_sample(x24)
        if ch == 0:
            if good and next_ch != 0:
                drops.append(done)
            good = True
            next_ch = 1
            store[0] = x16
        elif good:
            if ch != next_ch or (ch == 3 and done <= running_until):
                drops.append(done)
                good = False
                continue
            store[ch] = x16
            next_ch = (next_ch + 1) % 8
            if ch == 3:
                muted = level_at(seg.mute, done, 0)
                running_until = edge + (MUTE_LATENCY if muted else BURST_LATENCY)
                check = None
                if check_due:
                    check_due = False
                    check = len(checks)
                    checks.append((edge + CHECK_DELAY, parity, blocks_done == 2))
                accepts.append((edge, muted, store[0:4], check))
            if ch == 7:
                if not level_at(seg.space, done, 1):
                    drops.append(done)
                    continue
                for j in range(8):
                    start = 1 if (j == 0 and period_count == 0) else 0
                    word = (start << 20) | (parity << 19) | (j << 16) | (store[j] & 0xFFFF)
                    pushes.append((done + j, word))
                period_count = (period_count + 1) % 16
                if period_count == 0:
                    block_ends.append(done + 7)
                    parity ^= 1
                    check_due = True
                    blocks_done = min(2, blocks_done + 1)
    return accepts, checks, pushes, drops, block_ends


def run_tapload(seg, checks):
    """Set assembly and check outcomes, by the check table of the tap loader.

    A check of parity q ends the set tagged q, which swaps in when it is
    complete and is abandoned when it is partly written. A set tagged with
    the other parity is kept for the next check. Takes are at most one every two edges, and none
    while a complete set waits.
    """
    outcomes = []
    completed = {}
    state = "hunt"
    count = 0
    set_parity = 0
    set_taps = []
    set_label = None
    swapped_sets = []
    prev_take = -100
    pending = 0
    check_edges = [c[0] for c in checks]

    def do_check():
        nonlocal state, pending
        edge, parity, expected = checks[pending]
        if state == "complete" and set_parity == parity:
            outcomes.append((edge, "swap", set_label))
            swapped_sets.append(list(set_taps))
            state = "hunt"
        else:
            outcomes.append((edge, "overrun" if expected else "none", None))
            swapped_sets.append(None)
            if state == "fill" and set_parity == parity:
                state = "hunt"
        pending += 1

    def near_check(edge):
        return any(abs(edge - c) <= MARGIN for c in check_edges)

    for avail, parity, first, tap, label in seg.taps:
        take = max(avail + 1, prev_take + 2)
        forced = False
        while True:
            if state == "complete":
                if pending >= len(checks):
                    take = None
                    break
                check_edge = checks[pending][0]
                do_check()
                if check_edge + 2 >= take:
                    take = check_edge + 2
                    forced = True
                continue
            if pending < len(checks) and checks[pending][0] <= take:
                do_check()
                continue
            break
        if take is None:
            break
        if take >= seg.end:
            break
        prev_take = take
        if first:
            if not forced and near_check(take):
                raise ModelError(f"first tap taken at edge {take}, too close to a check")
            state = "fill"
            count = 1
            set_parity = parity
            set_taps = [tap]
            set_label = label
        elif state == "fill":
            set_taps.append(tap)
            count += 1
        else:
            continue
        if state == "fill" and count == 1024:
            if near_check(take):
                raise ModelError(f"set completed at edge {take}, too close to a check")
            state = "complete"
            if set_label is not None:
                completed[set_label] = take
    while pending < len(checks):
        do_check()
    return outcomes, swapped_sets, completed


def speaker_outputs(taps, history):
    result = []
    for s in range(2):
        total = 0
        for r in range(4):
            pair = 2 * r + s
            for k in range(128):
                if k < len(history[r]):
                    total += taps[128 * pair + k] * history[r][-1 - k]
        result.append(sat(rnd(total, 7), 24))
    return result


def run_segment(seg):
    res = Result()
    if seg.init_reset:
        return res
    accepts, checks, pushes, drops, _ = run_framing(seg)
    outcomes, swapped_sets, completed = run_tapload(seg, checks)
    active = [0] * 1024
    history = [[], [], [], []]
    for edge, muted, refs, check in accepts:
        for r in range(4):
            history[r].append(refs[r])
            if len(history[r]) > 128:
                history[r].pop(0)
        if check is not None and swapped_sets[check] is not None:
            active = swapped_sets[check]
        if muted:
            res.outputs.append((edge + MUTE_LATENCY - 1, 0, 0, edge))
            res.outputs.append((edge + MUTE_LATENCY, 1, 0, edge))
        else:
            y = speaker_outputs(active, history)
            res.outputs.append((edge + BURST_LATENCY - 1, 0, y[0] & 0xFFFFFF, edge))
            res.outputs.append((edge + BURST_LATENCY, 1, y[1] & 0xFFFFFF, edge))
    last = seg.end - 1
    if any(c[0] == seg.end for c in checks):
        raise ModelError(f"the segment ends at edge {seg.end}, on a check")
    res.outputs = [o for o in res.outputs if o[0] <= last]
    res.pushes = [p for p in pushes if p[0] <= last]
    res.drops = [d for d in drops if d <= last]
    res.checks = [c for c in outcomes if c[0] <= last]
    res.check_flags = [(c[1], c[2]) for c in checks if c[0] <= last]
    res.completed = {block: edge for block, edge in completed.items() if edge <= last}
    overruns = sum(1 for c in res.checks if c[1] == "overrun")
    swaps = sum(1 for c in res.checks if c[1] == "swap")
    res.counts = (len(res.drops) & 0xFFFF, overruns & 0xFFFF, swaps & 0xFFFF)
    return res
