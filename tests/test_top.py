"""Top-level testbench runs against the bit-exact model, one per case."""

import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "tb"
CASE_FILES = ROOT / "tests" / "cases"

# Output-link resets run from both divider start phases. The first seed needs
# one slip at the board reset and the second none, with the testbench's instance names.
RESET_OUT = ["reset_out0", "reset_out1", "reset_out_both", "reset_datapath_out1"]
CLKDIVF_SEEDS = (1, 2)

# tone_noise and RESET_OUT are always listed, so a missing definition fails instead of vanishing
CASES = sorted(({"tone_noise"} | {path.stem for path in CASE_FILES.glob("*.json")}) - set(RESET_OUT))

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)
CLOCK_UP = re.compile(r"^transmit clock up at edge (\d+) after (\d+) slips$", re.MULTILINE)
PIN_TIME = re.compile(r"^link (\d): packet of block b slot j starts (-?\d+) ps after", re.MULTILINE)
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = {16: 1800, 64: 4 * 3600}
RUN_ARGS = ["+verilator+rand+reset+2", "+verilator+seed+1"]

_binaries = {}


def build_testbench(samples):
    """Build the testbench once per SAMPLES value and return its binary."""
    if samples not in _binaries:
        start = time.monotonic()
        result = subprocess.run(
            ["make", "--no-print-directory", "-f", "tb/top/top.mk", "tb-top-build",
             f"TB_TOP_SAMPLES={samples}", "BUILD=build"],
            cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
        assert result.returncode == 0, f"testbench build failed:\n{result.stdout}\n{result.stderr}"
        print(f"testbench SAMPLES={samples} built in {time.monotonic() - start:.0f} s")
        _binaries[samples] = BUILD / f"obj_{samples}" / "Vtb_top"
    return _binaries[samples]


def model_case(case, samples):
    out = BUILD / ("cases" if samples == 16 else f"cases_{samples}") / case
    result = subprocess.run(
        [sys.executable, "-m", "model.run", f"tests/cases/{case}.json", str(out),
         "--samples", str(samples)],
        cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT[samples])
    assert result.returncode == 0, f"model.run failed for {case}:\n{result.stdout}\n{result.stderr}"
    return out


def simulate(binary, case_dir, samples, *plusargs):
    start = time.monotonic()
    result = subprocess.run(
        [str(binary), f"+case={case_dir}", *RUN_ARGS, *plusargs],
        cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT[samples])
    log = result.stdout + result.stderr
    (case_dir / "tb.log").write_text(log)
    print(f"{case_dir.name}: simulated in {time.monotonic() - start:.0f} s")
    return result.returncode, log


def closing_counts(log):
    lines = CLOSING.findall(log)
    assert len(lines) == 1, f"expected one closing line, found {len(lines)}:\n{log[-3000:]}"
    return int(lines[0][0]), int(lines[0][1])


def run_case(case, samples):
    binary = build_testbench(samples)
    case_dir = model_case(case, samples)
    extra = [f"+probe_trace={PROBE_READS[case]}"] if case in PROBE_READS else []
    status, log = simulate(binary, case_dir, samples, "+dump", *extra)
    passed, failed = closing_counts(log)
    assert status == 0 and failed == 0 and passed > 0, \
        f"{case} at SAMPLES={samples}: exit {status}, {passed} passed, {failed} failed\n{log[-3000:]}"
    return case_dir


def run_phases(case, samples):
    """Run a case once for each divider seed, and check the slips and pin times."""
    from model import timing
    binary = build_testbench(samples)
    source = model_case(case, samples)
    pin_ps = 256 * samples * timing.DP_PERIOD_NS * 1000 + timing.PIPELINE_PS
    runs, problems = {}, []
    for seed in CLKDIVF_SEEDS:
        case_dir = source.parent / f"{case}_clkdivf{seed}"
        shutil.rmtree(case_dir, ignore_errors=True)
        shutil.copytree(source, case_dir)
        status, log = simulate(binary, case_dir, samples, "+dump", f"+clkdivf_seed={seed}")
        passed, failed = closing_counts(log)
        slips = [int(count) for _, count in CLOCK_UP.findall(log)]
        pins = {int(link): int(offset) for link, offset in PIN_TIME.findall(log)}
        runs[seed] = slips
        print(f"{case} at SAMPLES={samples}, clkdivf seed {seed}: {passed} passed, {failed} failed, "
              f"slips {slips}, pin offsets {pins}")
        if status != 0 or failed != 0 or passed == 0:
            problems.append(f"seed {seed}: exit {status}, {passed} passed, {failed} failed\n{log[-3000:]}")
        if not slips:
            problems.append(f"seed {seed}: the transmit clock never came up")
        if pins != {0: pin_ps, 1: pin_ps}:
            problems.append(f"seed {seed}: pin offsets {pins}, the model has {pin_ps} ps on both links")
    board = [runs[seed][0] if runs[seed] else None for seed in CLKDIVF_SEEDS]
    if None not in board and len(set(board)) != len(board):
        problems.append(f"seeds {CLKDIVF_SEEDS} both take {board[0]} slips at the board reset, "
                        f"so one divider start phase goes untested")
    assert not problems, f"{case} at SAMPLES={samples}:\n" + "\n".join(problems)


# Isolation from the packets received at the pins

ISOLATION = {
    "isolation_subband": ("adjacent", "non_adjacent"),
    "isolation_beam": ("other_beam",),
}


def received_slices(case_dir, samples, first_block):
    """12-bit samples per slice from the data packets both links delivered.

    A block in which any data packet carries a zero flag holds samples of a link that
    had not joined yet, so the whole block is left out.
    """
    payload = 3 * samples // 2
    data = []
    for link in range(2):
        words = [int(line, 16) for line in (case_dir / f"got_link{link}.pkt").read_text().split()]
        assert len(words) % 128 == 0 and words, f"no whole packets received on link {link}"
        for start in range(0, len(words), 128):
            packet = words[start:start + 128]
            sequence = ((packet[6] & 0xFF) << 16) | packet[7]
            if packet[4] >> 15 and sequence >= first_block:
                data.append((sequence, packet))
    flagged = {sequence for sequence, packet in data if packet[5] >> 4 & 3}
    slices = {}
    for sequence, packet in data:
        if sequence in flagged:
            continue
        beam, subband = packet[5] >> 12, (packet[5] >> 6) & 63
        bits = 0
        for word in packet[16:16 + payload]:
            bits = (bits << 16) | word
        values = []
        for sample in range(samples):
            field = (bits >> (24 * (samples - 1 - sample))) & 0xFFFFFF
            values.append([((field >> 12) ^ 0x800) - 0x800, ((field & 0xFFF) ^ 0x800) - 0x800])
        slices.setdefault((beam, subband), []).extend(values)
    return slices, sorted(flagged)


def isolation_check(case, samples, case_dir):
    from model import isolation
    spec = json.loads((CASE_FILES / f"{case}.json").read_text())
    tone = spec["sources"][0]["tone"]
    slices, flagged = received_slices(case_dir, samples, 0)
    assert slices, f"{case}: every block of data packets carries a zero flag"
    first = min(len(v) for v in slices.values())
    blocks = first // samples
    # One warm-up block after the switch, then at least 16 averaged
    trimmed = {key: np.asarray(values[samples:]) for key, values in slices.items()}
    assert blocks - 1 >= 16, f"{case}: only {blocks - 1} blocks after warm-up"
    figures = isolation.figures_from_slices(trimmed, tone["beam"], tone["subband"], ISOLATION[case])
    report = ", ".join(f"{kind} {figures[kind]:.2f} dB (target {isolation.TARGETS_DB[kind]})"
                       for kind in ISOLATION[case])
    print(f"{case} at SAMPLES={samples} from the pins over {blocks - 1} blocks, "
          f"flagged blocks {flagged} left out: {report}")
    for kind in ISOLATION[case]:
        assert figures[kind] >= isolation.TARGETS_DB[kind], f"{case}: {kind} MISS, {report}"


# Rates at the pins, checked on the case that schedules every slot of both links

RATE_CASES = {"full_schedule"}
RATE_LINE = re.compile(r"^rate (link|adc) (\d): (?:payload )?([\d.]+) Gb/s(?:, wire ([\d.]+) Gb/s)?",
                       re.MULTILINE)
WIRE_GBPS = 3.2
ADC_GBPS = 16 * 25e6 * 16 / 1e9


def rates(log):
    found = {}
    for kind, index, first, wire in RATE_LINE.findall(log):
        found[(kind, int(index))] = (float(first), float(wire) if wire else None)
    missing = [key for key in [("link", 0), ("link", 1), ("adc", 0), ("adc", 1)] if key not in found]
    assert not missing, f"no rate line for {missing}"
    return found


def rate_check(case, samples, case_dir):
    found = rates((case_dir / "tb.log").read_text())
    payload = sum(found[("link", link)][0] for link in range(2))
    wire = sum(found[("link", link)][1] for link in range(2))
    adc = sum(found[("adc", link)][0] for link in range(2))
    # 4 * SAMPLES slices of 24-bit samples at 25 MS/s / 64
    payload_target = 4 * samples * 24 * 25e6 / 64 / 1e9
    report = (f"payload {payload:.4f} Gb/s (target {payload_target:.4f}), wire {wire:.4f} Gb/s "
              f"(target {WIRE_GBPS}), ADC {adc:.4f} Gb/s (target {ADC_GBPS})")
    print(f"{case} at SAMPLES={samples} from the pins: {report}")
    tolerance = 1e-6
    assert payload >= payload_target - tolerance, f"{case}: payload rate short, {report}"
    assert wire >= WIRE_GBPS - tolerance, f"{case}: wire rate short, {report}"
    assert adc >= ADC_GBPS - tolerance, f"{case}: ADC rate short, {report}"


# Input delays after a board reset or a loss of PLL lock, on the cases whose taps have
# moved before one

TAP_RESETS = {"deskew_board_reset": 2, "pll_lock_loss": 2}
TAP_RESET_LINE = re.compile(r"^(?:board reset|loss of PLL lock) at edge \d+: every DELAYF and tap "
                            r"counter at 64$", re.MULTILINE)


def tap_reset_check(case, case_dir):
    """Each board reset of the case must have been followed by the testbench's tap check."""
    found = len(TAP_RESET_LINE.findall((case_dir / "tb.log").read_text()))
    assert found == TAP_RESETS[case], \
        f"{case}: {found} board resets checked for taps at 64, the case has {TAP_RESETS[case]}"


# Grid origins after a loss of PLL lock, each as many edges after LOCK rises as the first
# origin after reset_n

RELOCKS = {"pll_lock_loss": 1}
RELOCK_LINE = re.compile(r"^grid origin at edge \d+, (\d+) edges after the PLL relocked, as after "
                         r"reset_n$", re.MULTILINE)


def relock_check(case, case_dir):
    found = RELOCK_LINE.findall((case_dir / "tb.log").read_text())
    assert len(found) == RELOCKS[case], \
        f"{case}: {len(found)} grid origins checked after a relock, the case has {RELOCKS[case]}"
    print(f"{case}: grid origin {', '.join(found)} edges after LOCK rose")


# Frame-pair tap reads answered while a tracking probe had the pair away, at least this
# many on each link, as the testbench counts them with +probe_trace

PROBE_READS = {"deskew_probe_read": 1}
PROBE_LINE = re.compile(r"^link (\d): (\d+) frame tap reads, (\d+) inside a probe$", re.MULTILINE)


def probe_read_check(case, case_dir):
    found = {int(link): (int(reads), int(inside))
             for link, reads, inside in PROBE_LINE.findall((case_dir / "tb.log").read_text())}
    assert sorted(found) == [0, 1], f"{case}: no probe-read count for links {sorted({0, 1} - set(found))}"
    print(f"{case}: frame tap reads and those inside a probe, by link: {found}")
    for link, (_, inside) in found.items():
        assert inside >= PROBE_READS[case], \
            f"{case}: link {link} has {inside} frame tap reads inside a probe, {PROBE_READS[case]} wanted"


# Recovery after each board reset and loss of PLL lock, timed at the pins from the release
# to the first packet, the first with both zero flags clear and the first such data packet

RECOVERIES = {"deskew_board_reset": 2, "reset_pairing": 4, "pll_lock_loss": 2}
RECOVERY_KINDS = ("first packet", "first packet without zero flags", "first data packet without zero flags")
RECOVERY_LINE = re.compile(r"^recovery link (\d): (first(?: data)? packet(?: without zero flags)?) (\d+) ps "
                           r"after the (?:board reset release|PLL relock), block (\d+) slot (\d+)$", re.MULTILINE)


def recovery_check(case, case_dir):
    figures = {}
    for link, kind, after_ps, block, slot in RECOVERY_LINE.findall((case_dir / "tb.log").read_text()):
        figures.setdefault((int(link), kind), []).append((int(after_ps), int(block), int(slot)))
    for link in range(2):
        for kind in RECOVERY_KINDS:
            found = len(figures.get((link, kind), []))
            assert found == RECOVERIES[case], \
                f"{case}: link {link} has {found} '{kind}' figures, the case has {RECOVERIES[case]} releases"
        for release in range(RECOVERIES[case]):
            times = [figures[(link, kind)][release][0] for kind in RECOVERY_KINDS]
            assert times == sorted(times), f"{case}: link {link} release {release} out of order: {times}"
    for link in range(2):
        report = "; ".join(", ".join(f"{figures[(link, kind)][release][0] / 1e6:.4f} us (block "
                                     f"{figures[(link, kind)][release][1]})" for kind in RECOVERY_KINDS)
                           for release in range(RECOVERIES[case]))
        print(f"{case}: link {link} first packet, first without zero flags, first data without: {report}")


# Timestamps after a board reset with a PPS, timed at the pins from the release to the first
# packet whose header gives the payload computer's second and the ticks since that second's
# pulse. The specification has them right 2 to 3 seconds after the release, taken here in
# the case's own PPS_PERIOD.

TIMESTAMPS = {"pps_board_reset": 1}
TIMESTAMP_LINE = re.compile(r"^recovery link (\d): first packet with a right timestamp (\d+) ps after "
                            r"the board reset release, block (\d+) slot (\d+)$", re.MULTILINE)
TIMESTAMP_COUNT = re.compile(r"^timestamps link (\d): (\d+) packets from the first right one, (\d+) wrong$",
                             re.MULTILINE)


def timestamp_check(case, samples, case_dir):
    spec = json.loads((CASE_FILES / f"{case}.json").read_text())
    second_ps = int(spec["pps"]["period_blocks"]) * 256 * samples * 10_000
    log = (case_dir / "tb.log").read_text()
    figures, counts = {}, {}
    for link, after_ps, block, slot in TIMESTAMP_LINE.findall(log):
        figures.setdefault(int(link), []).append((int(after_ps), int(block), int(slot)))
    for link, checked, wrong in TIMESTAMP_COUNT.findall(log):
        counts[int(link)] = (int(checked), int(wrong))
    for link in range(2):
        found = figures.get(link, [])
        assert len(found) == TIMESTAMPS[case], \
            f"{case}: link {link} has {len(found)} first right timestamps, the case has {TIMESTAMPS[case]} releases"
        assert link in counts, f"{case}: no timestamp count for link {link}"
        checked, wrong = counts[link]
        assert checked > 0 and wrong == 0, \
            f"{case}: link {link} has {wrong} wrong timestamps in {checked} packets after the first right one"
        for after_ps, block, slot in found:
            print(f"{case} at SAMPLES={samples}: link {link} first right timestamp {after_ps / 1e6:.4f} us "
                  f"after the release (block {block} slot {slot}), second {second_ps / 1e6:.1f} us")
            assert 2 * second_ps <= after_ps <= 3 * second_ps, \
                f"{case}: link {link} timestamps right {after_ps} ps after the release, outside " \
                f"2 to 3 seconds of {second_ps} ps"


# Change state 3 left by a planted upset, as long as the switching watchdog's expiry

WATCHDOG_RUNS = {"upset_switching": 1}
WATCHDOG_LINE = re.compile(r"^change state 3 for (\d+) dp_clk cycles after a planted upset$", re.MULTILINE)


def watchdog_check(case, samples, case_dir):
    from model import timing
    found = [int(cycles) for cycles in WATCHDOG_LINE.findall((case_dir / "tb.log").read_text())]
    expiry = timing.SWITCH_WATCHDOG_BLOCKS * 256 * samples
    low, high = (expiry + spread for spread in timing.WATCHDOG_SPREAD_CYCLES)
    print(f"{case} at SAMPLES={samples}: planted state 3 lasted {found} dp_clk cycles, expiry {expiry}")
    assert len(found) == WATCHDOG_RUNS[case], \
        f"{case}: {len(found)} planted switching states timed, the case has {WATCHDOG_RUNS[case]}"
    assert all(low <= cycles <= high for cycles in found), \
        f"{case}: planted state 3 lasted {found} dp_clk cycles, outside {low} to {high}"


def extra_checks(case, case_dir, samples):
    if case in WATCHDOG_RUNS:
        watchdog_check(case, samples, case_dir)
    if case in TIMESTAMPS:
        timestamp_check(case, samples, case_dir)
    if case in TAP_RESETS:
        tap_reset_check(case, case_dir)
    if case in RELOCKS:
        relock_check(case, case_dir)
    if case in PROBE_READS:
        probe_read_check(case, case_dir)
    if case in RECOVERIES:
        recovery_check(case, case_dir)


@pytest.mark.parametrize("case", CASES)
def test_short(case):
    case_dir = run_case(case, 16)
    if case in ISOLATION:
        isolation_check(case, 16, case_dir)
    if case in RATE_CASES:
        rate_check(case, 16, case_dir)
    extra_checks(case, case_dir, 16)


@pytest.mark.full
@pytest.mark.parametrize("case", CASES)
def test_full(case):
    case_dir = run_case(case, 64)
    if case in ISOLATION:
        isolation_check(case, 64, case_dir)
    if case in RATE_CASES:
        rate_check(case, 64, case_dir)
    extra_checks(case, case_dir, 64)


def test_tap_reset_check_fails_short(tmp_path):
    """A log with fewer checked board resets than the case holds must fail."""
    (tmp_path / "tb.log").write_text("board reset at edge 10: every DELAYF and tap counter at 64\n"
                                     "board reset at edge 11294: 17 of 18 DELAYFs and tap counters at 64\n")
    with pytest.raises(AssertionError, match="1 board resets checked"):
        tap_reset_check("deskew_board_reset", tmp_path)


def test_probe_read_check_fails_short(tmp_path):
    """A log with no read inside a probe on one link, or no count at all, must fail."""
    (tmp_path / "tb.log").write_text("link 0: 41 frame tap reads, 3 inside a probe\n"
                                     "link 1: 41 frame tap reads, 0 inside a probe\n")
    with pytest.raises(AssertionError, match="link 1 has 0 frame tap reads inside a probe"):
        probe_read_check("deskew_probe_read", tmp_path)
    (tmp_path / "tb.log").write_text("link 0: 41 frame tap reads, 3 inside a probe\n")
    with pytest.raises(AssertionError, match="no probe-read count"):
        probe_read_check("deskew_probe_read", tmp_path)


def test_recovery_check_fails_short(tmp_path):
    """A log without the zero-flag figure of one release must fail."""
    lines = [f"recovery link {link}: {kind} {1000 * (index + 1)} ps after the {cause}, block 0 slot 0"
             for cause in ("board reset release", "PLL relock") for link in range(2)
             for index, kind in enumerate(RECOVERY_KINDS)]
    (tmp_path / "tb.log").write_text("\n".join(lines) + "\n")
    recovery_check("pll_lock_loss", tmp_path)
    (tmp_path / "tb.log").write_text("\n".join(lines[:-2] + lines[-1:]) + "\n")
    with pytest.raises(AssertionError, match="link 1 has 1 'first packet without zero flags' figures"):
        recovery_check("pll_lock_loss", tmp_path)


def test_timestamp_check_fails_without_figure(tmp_path):
    """A log without the first right timestamp of one link, or with a wrong one after it, must fail."""
    lines = [f"recovery link {link}: first packet with a right timestamp 931712500 ps after the board reset "
             f"release, block 21 slot 0" for link in range(2)]
    counts = [f"timestamps link {link}: 105 packets from the first right one, 0 wrong" for link in range(2)]
    (tmp_path / "tb.log").write_text("\n".join(lines + counts) + "\n")
    timestamp_check("pps_board_reset", 16, tmp_path)
    (tmp_path / "tb.log").write_text("\n".join(lines[:1] + counts) + "\n")
    with pytest.raises(AssertionError, match="link 1 has 0 first right timestamps"):
        timestamp_check("pps_board_reset", 16, tmp_path)
    (tmp_path / "tb.log").write_text("\n".join(lines + counts[:1] + [counts[1].replace(", 0 wrong", ", 1 wrong")])
                                     + "\n")
    with pytest.raises(AssertionError, match="link 1 has 1 wrong timestamps"):
        timestamp_check("pps_board_reset", 16, tmp_path)
    (tmp_path / "tb.log").write_text("\n".join([lines[0].replace("931712500", "1331712500")] + lines[1:] + counts)
                                     + "\n")
    with pytest.raises(AssertionError, match="outside 2 to 3 seconds"):
        timestamp_check("pps_board_reset", 16, tmp_path)


def test_relock_check_fails_without_origin(tmp_path):
    """A log without the origin check after the relock must fail."""
    (tmp_path / "tb.log").write_text("grid origin at edge 549\n"
                                     "loss of PLL lock at edge 11334: every DELAYF and tap counter at 64\n")
    with pytest.raises(AssertionError, match="0 grid origins checked after a relock"):
        relock_check("pll_lock_loss", tmp_path)


def test_watchdog_check_fails_on_a_long_state(tmp_path):
    """A planted state 3 that lasts past the watchdog's expiry, or none at all, must fail."""
    (tmp_path / "tb.log").write_text("change state 3 for 16385 dp_clk cycles after a planted upset\n")
    watchdog_check("upset_switching", 16, tmp_path)
    (tmp_path / "tb.log").write_text("change state 3 for 32769 dp_clk cycles after a planted upset\n")
    with pytest.raises(AssertionError, match="outside 16382 to 16392"):
        watchdog_check("upset_switching", 16, tmp_path)
    (tmp_path / "tb.log").write_text("change state 3 for 4956 dp_clk cycles at a next-block change\n")
    with pytest.raises(AssertionError, match="0 planted switching states timed"):
        watchdog_check("upset_switching", 16, tmp_path)


def test_rate_shortfall_is_caught(tmp_path):
    """A log whose payload falls short of a full schedule must fail the rate check."""
    log = ("rate link 0: payload 0.3000 Gb/s, wire 1.6000 Gb/s over 64 data packets\n"
           "rate link 1: payload 0.2900 Gb/s, wire 1.6000 Gb/s over 62 data packets\n"
           "rate adc 0: 3.2000 Gb/s over 9999 clock edges\n"
           "rate adc 1: 3.2000 Gb/s over 9999 clock edges\n")
    (tmp_path / "tb.log").write_text(log)
    with pytest.raises(AssertionError, match="payload rate short"):
        rate_check("full_schedule", 16, tmp_path)
    (tmp_path / "tb.log").write_text(log.replace("rate adc 1", "rate dac 1"))
    with pytest.raises(AssertionError, match="no rate line"):
        rate_check("full_schedule", 16, tmp_path)


@pytest.mark.parametrize("case", RESET_OUT)
def test_short_phases(case):
    run_phases(case, 16)


@pytest.mark.full
@pytest.mark.parametrize("case", RESET_OUT)
def test_full_phases(case):
    run_phases(case, 64)


def test_mismatch_is_caught():
    """One payload word changed in the expected file must fail the run."""
    source = model_case("tone_noise", 16)
    case_dir = BUILD / "cases" / "tone_noise_bad"
    shutil.rmtree(case_dir, ignore_errors=True)
    shutil.copytree(source, case_dir)
    packets = (case_dir / "link0.pkt").read_text().split()
    assert len(packets) >= 128, "tone_noise has no packet on link 0"
    word = 16 + 5
    packets[word] = f"{int(packets[word], 16) ^ 0x0010:04x}"
    (case_dir / "link0.pkt").write_text("\n".join(packets) + "\n")

    status, log = simulate(build_testbench(16), case_dir, 16)
    passed, failed = closing_counts(log)
    assert status != 0 and failed > 0, f"a changed packet word went unnoticed:\n{log[-3000:]}"
    assert "link 0 packet 0 word 21" in log
