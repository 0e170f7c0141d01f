"""Case directories written by model.run, read back from the verification document."""

import json
import math
import os
import shutil

import numpy as np
import pytest

import case_files
from support import CASES, run_module

SPI_WRITE, SPI_READ, BOARD_RESET = 1, 2, 6
SCHEDULE_BASE = 0x2000
COMMIT = 0x30
ARM = 0x31
GAIN = 0x08
ID = 0x00


def generate(tmp_path_factory, name, samples):
    outdir = tmp_path_factory.mktemp(name) / "out"
    result = run_module("model.run", os.path.join(CASES, name + ".json"), str(outdir),
                        "--samples", str(samples))
    assert result.returncode == 0, result.stdout
    with open(os.path.join(CASES, name + ".json")) as handle:
        return str(outdir), json.load(handle)


@pytest.fixture(scope="module")
def tone_noise(tmp_path_factory):
    outdir, case = generate(tmp_path_factory, "tone_noise", 16)
    return outdir, case, case_files.check_case(outdir)


def spi_end_ns(edge, code):
    bits = 8 + 16 + 32 + (8 if code == SPI_READ else 0)
    return 40 * edge + 10 + 25 + 50 * (bits - 1) + 25 + 25


# Files and formats

def test_every_file_written(tone_noise):
    outdir, _, _ = tone_noise
    assert sorted(os.listdir(outdir)) == ["adc.hex", "events.txt", "link0.pkt", "link1.pkt", "meta.txt"]


def test_meta_matches_case(tone_noise):
    _, case, found = tone_noise
    meta = found["meta"]
    assert meta["samples"] == 16
    assert (meta["adc_delay_ps0"], meta["adc_delay_ps1"]) == tuple(case["adc_delay_ps"])
    assert meta["grid_origin"] - case["reset_edge"] >= 25 + 2048 // 4
    assert meta["packets"] > 0 and meta["packets"] % 32 == 0


def test_events_times_and_codes(tone_noise):
    _, case, found = tone_noise
    events = found["events"]
    resets = [event for event in events if event[1] == BOARD_RESET]
    assert resets and resets[0][0] == case["reset_edge"]

    # SPI transactions keep 200 ns between them
    spi = [event for event in events if event[1] in (SPI_WRITE, SPI_READ)]
    assert spi
    for before, after in zip(spi, spi[1:]):
        gap = 40 * after[0] + 10 - spi_end_ns(before[0], before[1])
        assert gap >= 200, "SPI at edge %d starts %d ns after the previous one ends" % (after[0], gap)
    for edge, code, address, data, mask in spi:
        if code == SPI_WRITE:
            assert mask == 0 and address <= 0xFFFF and data <= 0xFFFFFFFF


def test_register_writes_and_reads(tone_noise):
    _, _, found = tone_noise
    events = found["events"]
    writes = [(e[2], e[3]) for e in events if e[1] == SPI_WRITE]
    reads = {e[2]: (e[3], e[4]) for e in events if e[1] == SPI_READ}
    assert (GAIN, 64) in writes
    if GAIN in reads:
        expected, mask = reads[GAIN]
        assert expected & mask == 64 & mask and mask & 0x3FF == 0x3FF
    if ID in reads:
        assert reads[ID][0] & reads[ID][1] == 0xDBF00001 & reads[ID][1]


def scheduled_change(events, origin):
    """Schedule, identifier and the cycle the next-block arm ends, from the SPI writes."""
    table = [[None] * 128, [None] * 128]
    commit = arm_end = None
    for edge, code, address, data, _ in events:
        if code != SPI_WRITE:
            continue
        if SCHEDULE_BASE <= address < SCHEDULE_BASE + 256:
            link, slot = divmod(address - SCHEDULE_BASE, 128)
            table[link][slot] = (data >> 6 & 0xF, data & 0x3F) if data >> 10 & 1 else None
        elif address == COMMIT:
            commit = data & 0xFF
        elif address == ARM:
            assert data >> 31, "tone_noise arms for the next block"
            arm_end = (spi_end_ns(edge, code) - 40 * origin) / 10
    return table, commit, arm_end


def test_packets_follow_the_schedule(tone_noise):
    _, _, found = tone_noise
    meta = found["meta"]
    samples = meta["samples"]
    slots = 2 * samples
    table, identifier, arm_end = scheduled_change(found["events"], meta["grid_origin"])
    assert identifier == 1 and arm_end is not None
    switch = math.ceil(arm_end / (256 * samples))

    for link, packets in enumerate(found["links"]):
        for index, fields in enumerate(packets):
            block, slot = divmod(index, slots)
            assert (fields["seconds"], fields["ticks"]) == (0, 256 * samples * block), \
                "link %d block %d: timestamp of the block's first grid sample" % (link, block)
            if block < switch:
                assert fields["kind"] == "idle", "link %d block %d slot %d before the switch" % (link, block, slot)
                assert fields["schedule_id"] == 0
                continue
            assert fields["schedule_id"] == identifier
            entry = table[link][slot]
            if entry is None:
                assert fields["kind"] == "idle"
            else:
                assert fields["kind"] == "data", (link, block, slot)
                assert (fields["beam"], fields["subband"]) == entry


def test_zero_flags_whole_blocks_at_start_only(tone_noise):
    _, _, found = tone_noise
    slots = 2 * found["meta"]["samples"]
    flags = []
    for block in range(len(found["links"][0]) // slots):
        seen = {packets[index]["zero"] for packets in found["links"]
                for index in range(block * slots, (block + 1) * slots)}
        assert len(seen) == 1, "block %d mixes zero flags %s" % (block, sorted(seen))
        flags.append(seen.pop())

    # No clock event in this case, so only the start-up can flag a block
    clear = flags.index((False, False))
    assert all(flag == (False, False) for flag in flags[clear:]), flags


def test_tones_land_in_their_slices(tone_noise):
    _, _, found = tone_noise
    power = {}
    for packets in found["links"]:
        for fields in packets:
            if fields["kind"] == "data":
                values = np.array(fields["payload"], dtype=float)
                power.setdefault((fields["beam"], fields["subband"]), []).append(np.mean(values ** 2) * 2)
    mean = {key: np.mean(value) for key, value in power.items()}
    tones = {(3, 8), (12, 40)}
    assert tones <= set(mean)
    floor = max(value for key, value in mean.items() if key not in tones)
    for key in tones:
        assert 10 * math.log10(mean[key] / floor) >= 30, key


def test_adc_bit_layout(tone_noise):
    _, _, found = tone_noise
    adc = found["adc"][:16384]
    x = adc[..., 0] + 1j * adc[..., 1]
    spectrum = np.fft.fft(np.fft.fft(x, axis=0), axis=1)
    for beam, subband in ((3, 8), (12, 40)):
        column = spectrum[subband * 16384 // 64]
        assert np.argmax(np.abs(column)) == beam, "element order or I/Q placement in adc.hex"
    assert np.abs(adc).max() <= 128


@pytest.mark.parametrize("name, samples", [("full_schedule", 64), ("pps_change", 16)])
def test_other_cases_well_formed(tmp_path_factory, name, samples):
    outdir, _ = generate(tmp_path_factory, name, samples)
    found = case_files.check_case(outdir)
    assert found["meta"]["samples"] == samples
    assert any(fields["kind"] == "data" for fields in found["links"][0])


# The checker on broken copies

def broken_copy(tmp_path, source, name, change):
    target = tmp_path / "case"
    shutil.copytree(source, target)
    path = target / name
    lines = path.read_text().splitlines()
    change(lines)
    path.write_text("\n".join(lines) + "\n")
    return str(target)


def widen_word(lines):
    lines[5] = "0" + lines[5]


def flip_payload_bit(lines):
    lines[16] = "%04x" % (int(lines[16], 16) ^ 0x0010)


def drop_last_packet(lines):
    del lines[-128:]


def bump_packet_count(lines):
    index = next(n for n, line in enumerate(lines) if line.startswith("packets "))
    lines[index] = "packets %d" % (int(lines[index].split()[1]) + 1)


def drop_last_name(lines):
    lines.pop()


def shorten_sample(lines):
    lines[3] = lines[3][1:]


def extra_event_field(lines):
    lines[1] += " 0"


def event_out_of_order(lines):
    lines.insert(2, "1 1 8 40 0")


def unknown_event_code(lines):
    fields = lines[2].split()
    fields[1] = "13"
    lines[2] = " ".join(fields)


@pytest.mark.parametrize("name, change, message", [
    ("link0.pkt", widen_word, "hex word"),
    ("link1.pkt", flip_payload_bit, "CRC"),
    ("link1.pkt", drop_last_packet, "packets"),
    ("meta.txt", bump_packet_count, "packets"),
    ("meta.txt", drop_last_name, "lacks"),
    ("adc.hex", shorten_sample, "64 hex"),
    ("events.txt", extra_event_field, "not understood"),
    ("events.txt", event_out_of_order, "before"),
    ("events.txt", unknown_event_code, "code"),
])
def test_checker_catches_broken_copy(tmp_path, tone_noise, name, change, message):
    outdir, _, _ = tone_noise
    with pytest.raises(case_files.CaseFileError, match=message):
        case_files.check_case(broken_copy(tmp_path, outdir, name, change))
