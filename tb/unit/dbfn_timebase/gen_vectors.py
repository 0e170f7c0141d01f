#!/usr/bin/env python3
"""Stimulus and expected outputs of dbfn_timebase, one line per dp_clk cycle."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.timebase import Timebase  # noqa: E402
from model.timing import PPS_SEEN_CYCLES  # noqa: E402

SAMPLES = 16
BLOCK = 256 * SAMPLES
PERIOD = 10_000
WINDOW = 100
RELOCK = 3
PHASE = 1          # phase reference rises in cycles 1, 5, 9, ...
SETTLE = 2048
ACK_DELAY = 37     # commit_req to commit_ack
SWITCH_DELAY = 600  # grid_switch to read_switched

IDLE, COMMITTED, ARMED, SWITCHING = range(4)
COMMIT_AT_MARKER = 13 * BLOCK


def grid_origin():
    cycle = SETTLE
    while cycle % 4 != PHASE:
        cycle += 1
    return cycle


ORIGIN = grid_origin()


def pps_plan():
    """Cycles (from reset release) at which the pps pin rises, and its high time."""
    def at(grid_seen):
        return ORIGIN + grid_seen - PPS_SEEN_CYCLES

    pulses = []
    # no PPS for the first 2.6 seconds, then first lock on two edges, the
    # second of them at the start of block 9
    lock = 9 * BLOCK
    base = lock - PERIOD - 40
    pulses += [(at(base), 100), (at(lock), 100)]
    # on time, early, late
    pulses += [(at(lock + PERIOD), 100), (at(lock + 2 * PERIOD - 60), 100),
               (at(lock + 3 * PERIOD - 60 + 80), 100)]
    second = lock + 3 * PERIOD + 20
    # noise pulse mid-second
    pulses += [(at(second + PERIOD // 2), 20)]
    # edge on time, then one missing, then back
    pulses += [(at(second + PERIOD), 100), (at(second + 3 * PERIOD), 100)]
    second += 3 * PERIOD
    # outage of five seconds, then a stepped PPS locks again
    stepped = second + 6 * PERIOD + 3_000
    pulses += [(at(stepped), 100), (at(stepped + PERIOD), 100), (at(stepped + 2 * PERIOD), 100)]
    # edges outside the window while unlocked: pair too far apart, then a lock
    return pulses, stepped + 2 * PERIOD


def command_plan(last_pps):
    """(cycle, kind, data) of the change commands and SECONDS writes."""
    g = ORIGIN
    plan = [
        # arm without a commit, disarm with nothing armed
        (g + 500, "arm", 0x8000_0000),
        (g + 700, "disarm", 0),
        # refused commit keeps idle, accepted commit, then a commit refused with code 2
        (g + 1_000, "commit", 0x11),
        (g + 2_000, "commit", 0x12),
        (g + 3_000, "commit", 0x13),
        # arm for the next block, disarm before it, commit while armed, arm again
        (g + 3_100, "arm", 0x8000_0000),
        (g + 3_200, "disarm", 0),
        (g + 3_300, "arm", 0x8000_0000),
        (g + 3_400, "commit", 0x14),
        # commit and disarm while switching
        (g + 4_400, "commit", 0x15),
        (g + 4_500, "disarm", 0),
        # commit and arm in one burst, the arm held over the commit, for second 3
        (g + 20_000, "commit", 0x21),
        (g + 20_010, "arm", 3),
        # arm for second 4, which the first lock brings exactly at a block start
        (g + 34_000, "commit", 0x22),
        (g + 34_100, "arm", 4),
        # arm for a second already reached
        (g + 40_000, "commit", 0x23),
        (g + 40_100, "arm", 2),
        # a disarm in the cycle before the marker withdraws the change
        (g + 40_200, "arm", 0x8000_0000),
        (g + 10 * BLOCK - 1, "disarm", 0),
        # a disarm in the marker's own cycle is refused
        (g + 41_000, "arm", 0x8000_0000),
        (g + 11 * BLOCK, "disarm", 0),
        # a commit in the marker's own cycle is refused as a change in flight
        (g + 50_000, "commit", 0x27),
        (g + 50_100, "arm", 0x8000_0000),
        (g + COMMIT_AT_MARKER, "commit", 0x28),
        # SECONDS write, taken at the next second
        (g + 60_000, "seconds", 1000),
        # arm for a second reached from the written value
        (g + 61_000, "commit", 0x24),
        (g + 61_100, "arm", 1001),
        # commit refused by the router with an arm held, then a commit refused
        # while another is in flight
        (g + 100_000, "commit", 0x25),
        (g + 100_005, "arm", 0x8000_0000),
        (g + 100_010, "commit", 0x26),
        # SECONDS write while armed, which brings the armed second itself
        (g + 110_000, "commit", 0x29),
        (g + 110_100, "arm", 5000),
        (g + 110_200, "seconds", 5000),
    ]
    return plan


ROUTER_CODES = {0x11: 1, 0x13: 2, 0x25: 3}


# Arms at the seconds step
# T is the first cycle whose seconds count reads S. Arms for S come two and one
# cycles before T and in T itself on flywheel steps, and three and two cycles
# before T on steps that a first lock puts exactly at a block start.
def relock_block(after):
    """First block start at least `after` whose offset from the flywheel is away from a wrap."""
    block = -(-after // BLOCK) * BLOCK
    while not 500 <= (block - after) % PERIOD <= PERIOD - 500:
        block += BLOCK
    return block


def step_pulses(last_pps):
    """PPS pulses after the plan: none for three seconds, then a first lock whose second edge
    is seen at a block start, twice."""
    locks = []
    previous = last_pps
    for _ in range(2):
        # three missing seconds end the lock at tick PPS_WINDOW after the third wrap
        lock = relock_block(previous + (RELOCK + 1) * PERIOD + 1000)
        locks.append(lock)
        previous = lock
    pulses = []
    for lock in locks:
        pulses += [(lock - PERIOD, 100), (lock, 100)]
    return pulses, locks


def seconds_steps(timebase, first, last):
    """Grid cycles in (first, last] whose seconds count differs from the cycle before."""
    steps, before = [], timebase.status(first)["seconds"]
    for g in range(first + 1, last + 1):
        now = timebase.status(g)["seconds"]
        if now != before:
            steps.append((g, now))
        before = now
    return steps


def step_commands(timebase, last_pps, locks):
    """(cycle, kind, data) of the arms at the seconds step, and the outcomes they must give."""
    g = ORIGIN
    flywheel = seconds_steps(timebase, last_pps + 1, last_pps + 3 * PERIOD + 10)
    assert len(flywheel) == 3 and all(t % BLOCK for t, _ in flywheel), flywheel
    (t1, s1), (t2, s2), (t3, s3) = flywheel
    plan = [
        (g + t1 - 200, "commit", 0x31),
        (g + t1 - 1, "arm", s1),
        (g + t2 - 200, "commit", 0x31),
        (g + t2, "arm", s2),
        (g + t3 - 200, "commit", 0x31),
        (g + t3 - 2, "arm", s3),
    ]
    outcomes = [(g + t1 - 1, 5, None), (g + t2, 5, None),
                (g + t3 - 2, 0, g + -(-t3 // BLOCK) * BLOCK)]
    for lock, (offset, ident) in zip(locks, ((3, 0x32), (2, 0x33))):
        (t, second), = seconds_steps(timebase, lock - 1, lock)
        assert t == lock and timebase.status(lock - 1)["locked"] is False
        plan += [(g + t - 300, "commit", ident), (g + t - offset, "arm", second)]
        outcomes.append((g + t - offset, 0, g + t if offset == 3 else g + t + BLOCK))
    return plan, outcomes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vectors")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()

    pulses, last_pps = pps_plan()
    more, locks = step_pulses(last_pps)
    pulses += [(ORIGIN + seen - PPS_SEEN_CYCLES, width) for seen, width in more]
    commands = command_plan(last_pps)
    cycles = ORIGIN + locks[-1] + 2 * BLOCK

    pps_level = [0] * cycles
    seen = []
    for start, width in pulses:
        for c in range(start, min(start + width, cycles)):
            pps_level[c] = 1
        seen.append(start + PPS_SEEN_CYCLES - ORIGIN)

    seconds_writes = [(c - ORIGIN + 1, "SECONDS", d) for c, k, d in commands if k == "seconds"]
    timebase = Timebase(pps_seen=seen, writes=seconds_writes, period=PERIOD, window=WINDOW,
                        relock=RELOCK, samples=SAMPLES)

    more, step_outcomes = step_commands(timebase, last_pps, locks)
    commands += more
    by_cycle = {}
    for c, kind, data in commands:
        by_cycle[c] = (kind, data)

    def counts(g):
        if g < 0:
            return (False, 0, 0, 0), (0, 0)
        s = timebase.status(g)
        return (s["locked"], s["spurious"], s["missing"], s["steps"]), (s["seconds"], s["ticks"])

    # change state machine registers
    state, refusal, busy, held, held_data = IDLE, 0, False, False, 0
    next_block, armed = False, 0
    commit_req, sched_id, grid_switch = 0, 0, 0
    acks, switched_at = {}, set()

    # phase reference: high in the two cycles from each rising edge, sampled
    # mid-cycle and retimed, so the rise is seen one cycle after its edge
    def level(c):
        return int((c - PHASE) % 4 < 2)

    phase_count = [0] * (cycles + 1)
    now = [0] * (cycles + 1)
    for c in range(cycles):
        now[c] = level(c - 1) if c > 0 else 0
        rise = now[c] and not (now[c - 1] if c > 0 else 0)
        phase_count[c + 1] = 2 if rise else (phase_count[c] + 1) % 4

    lines = []
    prev_status = (False, 0, 0, 0)
    for c in range(cycles):
        g = c - ORIGIN
        running = g >= 0
        status, (seconds, ticks) = counts(g)
        _, (seconds_next, _) = counts(g + 1)
        pulse_spurious = int(status[1] != prev_status[1])
        pulse_missing = int(status[2] != prev_status[2])
        pulse_step = int(status[3] != prev_status[3])
        prev_status = status

        frame = int(running and g % 256 == 0)
        block = int(running and g % BLOCK == 0)
        frame_count = (g // 256) % 65536 if running else 0
        seq = g // BLOCK if running else 0
        blk_seconds, blk_ticks = timebase.block_timestamp(seq) if running else (0, 0)
        phase = phase_count[c]

        # inputs of this cycle
        kind, data = by_cycle.get(c, (None, 0))
        ack = c in acks
        code = acks.get(c, 0)
        read_switched = int(c in switched_at)

        expected = [int(running), frame, block, grid_switch, frame_count, blk_seconds, blk_ticks,
                    seq, seconds, ticks, int(status[0]), pulse_spurious, pulse_missing,
                    pulse_step, commit_req, sched_id, state, refusal]
        stimulus = [pps_level[c], int(kind == "commit"), int(kind == "arm"),
                    int(kind == "disarm"), int(kind == "seconds"), data, int(ack), code,
                    read_switched]
        lines.append((stimulus, phase, expected))

        # next state of the change machine, as the RTL orders it
        block_next = (g + 1) >= 0 and (g + 1) % BLOCK == 0
        disarm = kind == "disarm"
        due = next_block or seconds_next >= armed
        issue = state == ARMED and not disarm and block_next and due

        n_state, n_refusal, n_busy, n_held, n_held_data = state, refusal, busy, held, held_data
        n_next_block, n_armed = next_block, armed
        n_commit_req = 0
        held_apply = held and not busy
        arm_apply = False
        if held_apply:
            n_held, arm_apply = False, True
        if ack and busy:
            n_busy = False
            if code == 0:
                n_state = COMMITTED
            else:
                n_refusal, n_held = code, False
        if kind == "commit":
            if n_busy or n_state in (ARMED, SWITCHING):
                n_refusal = 4
            else:
                n_commit_req, n_busy, n_refusal = 1, True, 0
        if kind == "arm":
            if n_busy or (n_state == COMMITTED and not held_apply):
                n_held, n_held_data = True, data
            elif n_state == IDLE:
                n_refusal = 7
            else:
                n_refusal = 4
        if arm_apply:
            n_next_block = bool(held_data >> 31)
            n_armed = held_data & 0x7FFF_FFFF
            if not (held_data >> 31) and n_armed <= seconds:
                n_refusal = 5
            else:
                n_state = ARMED
        if disarm:
            if held_apply:
                n_state = COMMITTED
            elif n_held:
                n_held = False
            elif state == ARMED and not grid_switch:
                n_state = COMMITTED
            elif n_state != COMMITTED:
                n_refusal = 6
        if grid_switch:
            n_state = SWITCHING
        elif read_switched and state == SWITCHING:
            n_state = IDLE

        if n_commit_req:
            sched_id = data & 0xFF
            acks[c + 1 + ACK_DELAY] = ROUTER_CODES.get(sched_id, 0)
        if issue:
            switched_at.add(c + 1 + SWITCH_DELAY)
        state, refusal, busy, held, held_data = n_state, n_refusal, n_busy, n_held, n_held_data
        next_block, armed = n_next_block, n_armed
        commit_req = n_commit_req
        grid_switch = int(issue)

    # the commit in the marker's cycle: the marker goes out, the commit is refused
    marker = ORIGIN + COMMIT_AT_MARKER
    after = [expected for _, _, expected in lines[marker:marker + 3]]
    assert lines[marker][2][17] == 0 and any(e[3] for e in after) \
        and after[-1][17] == 4 and after[-1][16] == SWITCHING, "commit at the marker not as planned"

    # arms at the seconds step: the refusal a few cycles after each arm, then the
    # switch in the block that the outcome names and in no block before it
    for arm, code, switch in step_outcomes:
        before, settled = lines[arm][2], lines[arm + 3][2]
        state = COMMITTED if code else ARMED
        assert (before[16], before[17]) == (COMMITTED, 0) and (settled[16], settled[17]) == (state, code), \
            f"arm in cycle {arm}: state and refusal {settled[16:18]}, planned {state} and {code}"
        if switch is not None:
            issued = [c for c in range(arm, switch + 1) if lines[c][2][3]]
            assert issued == [switch], f"arm in cycle {arm}: switches in {issued}, planned {switch}"

    if args.corrupt:
        stimulus, phase, expected = lines[ORIGIN + 5 * BLOCK]
        expected[6] ^= 1
    with open(args.vectors, "w") as out:
        out.write(f"{cycles} {PERIOD} {WINDOW} {RELOCK} {PHASE}\n")
        for stimulus, phase, expected in lines:
            fields = [f"{v:x}" for v in stimulus]
            fields.append(f"{phase:x}")
            fields += [f"{v:x}" for v in expected]
            out.write(" ".join(fields) + "\n")
    switches = sum(1 for _, _, e in lines if e[3])
    print(f"{cycles} cycles, grid origin {ORIGIN}, {len(seen)} PPS edges, "
          f"{switches} switches, final counts {prev_status}")


if __name__ == "__main__":
    main()
