#!/usr/bin/env python3
"""Stimulus and expected outputs of dbfn_timebase, one line per dp_clk cycle."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.timebase import Timebase  # noqa: E402
from model.timing import PPS_SEEN_CYCLES  # noqa: E402


def size_argument():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--samples", type=int, choices=(16, 64), default=16)
    return parser.parse_known_args()[0].samples


# The plan is written for SAMPLES = 16. At 64 every planned cycle and the PPS
# period are stretched with the block, so each command meets the same block
# and second as at 16, while the fixed delays and expiries stay as they are.
SAMPLES = size_argument()
SCALE = SAMPLES // 16
BLOCK = 256 * SAMPLES
POS_BITS = (BLOCK - 1).bit_length()
PERIOD = 10_000 * SCALE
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


def grid(cycle):
    """Cycle of the plan, given at SAMPLES = 16, from reset release."""
    return ORIGIN + SCALE * cycle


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
    stepped = second + 6 * PERIOD + 3_000 * SCALE
    pulses += [(at(stepped), 100), (at(stepped + PERIOD), 100), (at(stepped + 2 * PERIOD), 100)]
    # edges outside the window while unlocked: pair too far apart, then a lock
    return pulses, stepped + 2 * PERIOD


def command_plan(last_pps):
    """(cycle, kind, data) of the change commands and SECONDS writes."""
    g = ORIGIN
    plan = [
        # arm without a commit, disarm with nothing armed
        (grid(500), "arm", 0x8000_0000),
        (grid(700), "disarm", 0),
        # refused commit keeps idle, accepted commit, then a commit refused with code 2
        (grid(1_000), "commit", 0x11),
        (grid(2_000), "commit", 0x12),
        (grid(3_000), "commit", 0x13),
        # arm for the next block, disarm before it, commit while armed, arm again
        (grid(3_100), "arm", 0x8000_0000),
        (grid(3_200), "disarm", 0),
        (grid(3_300), "arm", 0x8000_0000),
        (grid(3_400), "commit", 0x14),
        # commit and disarm while switching
        (grid(4_400), "commit", 0x15),
        (grid(4_500), "disarm", 0),
        # commit and arm in one burst, the arm held over the commit, for second 3
        (grid(20_000), "commit", 0x21),
        (grid(20_000) + 10, "arm", 3),
        # arm for second 4, which the first lock brings exactly at a block start
        (grid(34_000), "commit", 0x22),
        (grid(34_100), "arm", 4),
        # arm for a second already reached
        (grid(40_000), "commit", 0x23),
        (grid(40_100), "arm", 2),
        # a disarm in the cycle before the marker withdraws the change
        (grid(40_200), "arm", 0x8000_0000),
        (g + 10 * BLOCK - 1, "disarm", 0),
        # a disarm in the marker's own cycle is refused
        (grid(41_000), "arm", 0x8000_0000),
        (g + 11 * BLOCK, "disarm", 0),
        # a commit in the marker's own cycle is refused as a change in flight
        (grid(50_000), "commit", 0x27),
        (grid(50_100), "arm", 0x8000_0000),
        (g + COMMIT_AT_MARKER, "commit", 0x28),
        # SECONDS write, taken at the next second
        (grid(60_000), "seconds", 1000),
        # arm for a second reached from the written value
        (grid(61_000), "commit", 0x24),
        (grid(61_100), "arm", 1001),
        # commit refused by the router with an arm held, then a commit refused
        # while another is in flight
        (grid(100_000), "commit", 0x25),
        (grid(100_000) + 5, "arm", 0x8000_0000),
        (grid(100_000) + 10, "commit", 0x26),
        # SECONDS write while armed, which brings the armed second itself
        (grid(110_000), "commit", 0x29),
        (grid(110_100), "arm", 5000),
        (grid(110_200), "seconds", 5000),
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


COMMIT_EXPIRY = 4096         # commit_req to the forged answer
SWITCH_EXPIRY = 1024 * SAMPLES  # first SWITCHING cycle to the forged read-side switch
BLOCK_LAST = BLOCK - 1
BUSY, STATE = "busy", "state"


def simulate(cycles, pps_level, timebase, commands, answer, switch_delay, plants=None):
    """Stimulus and expected outputs of every cycle.

    answer(ident) gives the cycles from commit_req to commit_ack and the code,
    or None for a commit never answered; switch_delay(n) the cycles from the
    n-th switch marker to read_switched, or None. plants maps a cycle to a flip
    made at its start: commit_busy set, or the state XOR a mask.
    """
    plants = plants or {}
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
    busy_age = switch_age = 0
    commit_expired = switch_expired = 0
    issued = 0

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
        plant = plants.get(c)
        if plant is not None and plant[0] == BUSY:
            busy = True
        elif plant is not None:
            state ^= plant[1]

        g = c - ORIGIN
        running = g >= 0
        status, (seconds, ticks) = counts(g)
        _, (seconds_next, _) = counts(g + 1)
        pulse_spurious = int(status[1] != prev_status[1])
        pulse_missing = int(status[2] != prev_status[2])
        pulse_step = int(status[3] != prev_status[3])
        prev_status = status

        # Watchdogs count the cycles spent in their state, this one included.
        # The forged answer acts like a real one in its cycle, and the event
        # pulses in the next, with the refusal or IDLE that it leaves.
        busy_age = busy_age + 1 if busy else 0
        switch_age = switch_age + 1 if state == SWITCHING else 0
        commit_forged = busy_age == COMMIT_EXPIRY + 1
        switch_forged = switch_age == SWITCH_EXPIRY + 1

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
                    pulse_step, commit_req, sched_id, state, refusal, commit_expired,
                    switch_expired, 0]
        stimulus = [pps_level[c], int(kind == "commit"), int(kind == "arm"),
                    int(kind == "disarm"), int(kind == "seconds"), data, int(ack), code,
                    read_switched]
        lines.append((stimulus, phase, expected))

        if commit_forged and not ack:
            ack, code = True, 8
        switch_done = read_switched or switch_forged
        commit_expired, switch_expired = int(commit_forged), int(switch_forged)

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
        elif switch_done and state == SWITCHING:
            n_state = IDLE

        if n_commit_req:
            sched_id = data & 0xFF
            reply = answer(sched_id)
            if reply is not None:
                acks[c + 1 + reply[0]] = reply[1]
        if issue:
            delay = switch_delay(issued)
            issued += 1
            if delay is not None:
                switched_at.add(c + 1 + delay)
        state, refusal, busy, held, held_data = n_state, n_refusal, n_busy, n_held, n_held_data
        next_block, armed = n_next_block, n_armed
        commit_req = n_commit_req
        grid_switch = int(issue)
    return lines, prev_status


def vote_plants(cycles):
    """Flips of one copy of grid_running and of position, which the outputs must not show.

    Targets 0 to 2 are the grid_running copies, 3 to 5 the position copies.
    """
    plants = []
    for copy, g in enumerate((-1, 0, 1)):
        plants.append((ORIGIN + g, copy, 0))
    plants += [(ORIGIN - 100, 1, 0), (ORIGIN + 3 * BLOCK + 77, 0, 0), (ORIGIN + 30 * BLOCK - 1, 2, 0)]
    # each copy, a low and a high bit, before the block wrap and before a frame wrap
    places = []
    for copy in range(3):
        for bit in (0, 1, 7, POS_BITS - 1):
            places.append((copy, bit))
    for index, (copy, bit) in enumerate(places):
        block = ORIGIN + (index + 1) * BLOCK
        for position in (BLOCK_LAST - 1, BLOCK_LAST):
            plants.append((block + position, 3 + copy, bit))
        for position in (5 * 256 + 254, 5 * 256 + 255):
            plants.append((block + position, 3 + copy, bit))
    assert max(c for c, _, _ in plants) < cycles - 10
    assert len({c for c, _, _ in plants}) == len(plants), "two flips in one cycle"
    return sorted(plants)


def main_case(args):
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
    lines, final = simulate(cycles, pps_level, timebase, commands,
                            lambda ident: (ACK_DELAY, ROUTER_CODES.get(ident, 0)),
                            lambda index: SWITCH_DELAY)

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
    switches = sum(1 for _, _, e in lines if e[3])
    print(f"{cycles} cycles, grid origin {ORIGIN}, {len(seen)} PPS edges, "
          f"{switches} switches, final counts {final}")
    return cycles, lines, vote_plants(cycles)


def watchdog_case(args):
    """Commits answered late or never, switches read late or never, and flips of
    commit_busy and of the change state, with no PPS."""
    late = 256 * SAMPLES + 860
    answers = {0x41: (2000, 0), 0x42: (COMMIT_EXPIRY - 1, 0), 0x43: (COMMIT_EXPIRY - 1, 2),
               0x44: None}
    switch_delays = [late, SWITCH_EXPIRY, None]
    plan = [
        # answered at 2,000 and at the last cycle before expiry, with the router's code
        (grid(500), "commit", 0x41),
        (grid(3_000), "commit", 0x42),
        (grid(8_000), "commit", 0x43),
        # never answered: refusal 8, then a commit that works
        (grid(13_000), "commit", 0x44),
        (grid(18_000), "commit", 0x45),
        # commit_busy set by a flip with no commit: refused until the expiry
        (grid(21_000), "commit", 0x46),
        (grid(26_000), "commit", 0x47),
        # switches read at the longest legal run, at the last cycle before expiry, never
        (grid(26_100), "arm", 0x8000_0000),
        (grid(40_000), "commit", 0x48),
        (grid(40_100), "arm", 0x8000_0000),
        (grid(64_000), "commit", 0x49),
        (grid(64_100), "arm", 0x8000_0000),
        # COMMITTED flipped to SWITCHING: refused until the expiry, then a change that works
        (grid(88_000), "commit", 0x4A),
        (grid(92_000), "commit", 0x4B),
        (grid(110_000), "commit", 0x4C),
        (grid(110_100), "arm", 0x8000_0000),
        # ARMED flipped to SWITCHING: the armed change is dropped at the expiry
        (grid(112_000), "commit", 0x4D),
        (grid(112_100), "arm", 1_000),
        (grid(135_000), "commit", 0x4E),
        (grid(135_100), "arm", 0x8000_0000),
    ]
    plants = {grid(20_000): (BUSY,), grid(90_000): (STATE, 2), grid(114_000): (STATE, 1)}
    switch_delays += [SWITCH_DELAY, SWITCH_DELAY]
    cycles = grid(150_000)
    timebase = Timebase(pps_seen=[], writes=[], period=PERIOD, window=WINDOW, relock=RELOCK,
                        samples=SAMPLES)
    lines, _ = simulate(cycles, [0] * cycles, timebase, plan,
                        lambda ident: answers.get(ident, (ACK_DELAY, 0)),
                        lambda index: switch_delays[index] if index < len(switch_delays) else SWITCH_DELAY,
                        plants)

    # the outcomes that the plan is for
    def at(cycle):
        return lines[cycle][2]

    def refusal_after(cycle):
        return at(cycle)[17]

    expired = [c for c, (_, _, e) in enumerate(lines) if e[18]]
    switch_expired = [c for c, (_, _, e) in enumerate(lines) if e[19]]
    request_44 = grid(13_000) + 1
    assert expired == [request_44 + COMMIT_EXPIRY + 1, grid(20_000) + COMMIT_EXPIRY + 1], expired
    assert refusal_after(grid(21_000) + 2) == 4 and refusal_after(expired[1]) == 8 and refusal_after(expired[1] - 1) == 4
    assert refusal_after(grid(8_000) + 1 + COMMIT_EXPIRY) == 2 and at(grid(3_000) + 1 + COMMIT_EXPIRY)[16] == COMMITTED
    markers = [c for c, (_, _, e) in enumerate(lines) if e[3]]
    assert len(markers) == 5, markers
    assert switch_expired == [markers[2] + 2 + SWITCH_EXPIRY, grid(90_000) + 1 + SWITCH_EXPIRY,
                              grid(114_000) + 1 + SWITCH_EXPIRY], switch_expired
    assert at(markers[1] + SWITCH_EXPIRY)[16] == SWITCHING and at(markers[1] + SWITCH_EXPIRY + 1)[16] == IDLE
    assert refusal_after(grid(92_000) + 2) == 4 and at(grid(114_000))[16] == SWITCHING
    assert all(at(c)[16] == IDLE and at(c - 1)[16] == SWITCHING for c in switch_expired)
    assert at(cycles - 1)[16] == IDLE
    if args.corrupt:
        lines[expired[0]][2][18] ^= 1
    print(f"{cycles} cycles, commit expiries in {expired}, switching expiries in {switch_expired}")
    return cycles, lines, [(c, 6, 0) if p[0] == BUSY else (c, 7, p[1]) for c, p in sorted(plants.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vectors")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--watchdog", action="store_true", help="the watchdog case instead of the main one")
    parser.add_argument("--plants", help="list of flips to make, for the testbench")
    parser.add_argument("--samples", type=int, choices=(16, 64), default=16, help="SAMPLES of the build")
    args = parser.parse_args()

    cycles, lines, plants = (watchdog_case if args.watchdog else main_case)(args)
    with open(args.vectors, "w") as out:
        out.write(f"{cycles} {PERIOD} {WINDOW} {RELOCK} {PHASE}\n")
        for stimulus, phase, expected in lines:
            fields = [f"{v:x}" for v in stimulus]
            fields.append(f"{phase:x}")
            fields += [f"{v:x}" for v in expected]
            out.write(" ".join(fields) + "\n")
    if args.plants:
        with open(args.plants, "w") as out:
            out.write("".join(f"{c} {target} {value}\n" for c, target, value in plants))


if __name__ == "__main__":
    main()
