"""Packets of model.packets against an independent decoder of the interface document."""

import re

import numpy as np
import pytest

import link_format
from model import packets

SIZES = (16, 64)


def random_fields(rng, samples, kind):
    fields = {
        "kind": kind,
        "link": int(rng.integers(2)),
        "slot": int(rng.integers(2 * samples)),
        "beam": int(rng.integers(16)),
        "subband": int(rng.integers(64)),
        "zero": (bool(rng.integers(2)), bool(rng.integers(2))),
        "saturated": bool(rng.integers(2)) if kind == "data" else False,
        "schedule_id": int(rng.integers(256)),
        "sequence": int(rng.integers(1 << 24)),
        "seconds": int(rng.integers(1 << 32)),
        "ticks": int(rng.integers(100_000_000)),
        "payload": [tuple(int(v) for v in pair) for pair in rng.integers(-2048, 2048, (samples, 2))],
    }
    if kind == "idle":
        fields.update(beam=0, subband=0)
    if kind != "data":
        fields["payload"] = [(0, 0)] * samples
    return fields


def model_packet(samples, fields):
    return packets.build_packet(samples, fields["link"], fields["slot"], kind=fields["kind"],
                                beam=fields["beam"], subband=fields["subband"],
                                payload=np.array(fields["payload"], dtype=np.int64),
                                zero=fields["zero"], saturated=fields["saturated"],
                                schedule_id=fields["schedule_id"], sequence=fields["sequence"],
                                seconds=fields["seconds"], ticks=fields["ticks"])


def same_fields(decoded, fields):
    for name, value in fields.items():
        assert decoded[name] == value, "%s: decoded %r, built from %r" % (name, decoded[name], value)


# CRC

def test_crc_check_value():
    assert link_format.crc32_bytes(b"123456789") == 0xFC891918
    assert packets.crc32_bytes(b"123456789") == 0xFC891918


def test_model_crc_matches_bitwise_crc():
    rng = np.random.default_rng(7)
    for length in (1, 2, 37, 108):
        words = [int(w) for w in rng.integers(0, 1 << 16, length)]
        assert packets.crc32_words(words) == link_format.crc32_words(words)


# Payload

def test_payload_packing_example():
    values = [(0x123, 0x456), (0x789, 0xABC - 4096)]
    assert link_format.pack_payload(values) == [0x1234, 0x5678, 0x9ABC]
    assert [int(w) for w in packets.pack_payload(np.array(values))] == [0x1234, 0x5678, 0x9ABC]


@pytest.mark.parametrize("samples", SIZES)
def test_payload_extremes_round_trip(samples):
    values = [(2047, -2048), (-1, 0), (-2048, 2047), (1, -1)] * (samples // 4)
    words = packets.pack_payload(np.array(values))
    assert len(words) == 3 * samples // 2
    assert link_format.unpack_payload([int(w) for w in words]) == values


# Data, idle and lost packets

@pytest.mark.parametrize("samples", SIZES)
@pytest.mark.parametrize("kind", ("data", "idle", "lost"))
def test_model_packet_decodes(samples, kind):
    rng = np.random.default_rng(samples + len(kind))
    for _ in range(20):
        fields = random_fields(rng, samples, kind)
        words = [int(w) for w in model_packet(samples, fields)]
        same_fields(link_format.decode(words, samples), fields)
        assert words == link_format.encode(samples, fields)


@pytest.mark.parametrize("samples", SIZES)
def test_layout_positions(samples):
    length = 3 * samples // 2
    fields = random_fields(np.random.default_rng(3), samples, "data")
    fields.update(link=1, slot=2 * samples - 1, beam=15, subband=63, zero=(True, False),
                  saturated=True, schedule_id=0xA5, sequence=0xABCDEF, seconds=0x12345678,
                  ticks=99_999_999)
    words = [int(w) for w in model_packet(samples, fields)]
    assert words[:4] == [0xFFFF, 0xFFFF, 0x0000, 0xBA98]
    assert words[4] == 1 << 15 | 1 << 13 | (2 * samples - 1) << 6
    assert words[5] == 15 << 12 | 63 << 6 | 1 << 5 | 1 << 3
    assert words[6:12] == [0xA5AB, 0xCDEF, 0x1234, 0x5678, 0x05F5, 0xE0FF]
    assert words[12:16] == [0, 0, 0, 0]
    crc = link_format.crc32_words(words[4:16 + length])
    assert words[16 + length:18 + length] == [crc >> 16, crc & 0xFFFF]
    assert not any(words[18 + length:])


@pytest.mark.parametrize("samples", SIZES)
def test_idle_packet_ignores_slice_and_payload(samples):
    words = packets.build_packet(samples, 0, 3, kind=packets.IDLE, beam=7, subband=33,
                                 payload=np.full((samples, 2), 100), zero=(True, True),
                                 schedule_id=9, sequence=1234, seconds=5, ticks=77)
    decoded = link_format.decode([int(w) for w in words], samples)
    assert decoded["kind"] == "idle"
    assert (decoded["beam"], decoded["subband"]) == (0, 0)
    assert decoded["payload"] == [(0, 0)] * samples
    assert (decoded["zero"], decoded["schedule_id"], decoded["sequence"]) == ((True, True), 9, 1234)
    assert (decoded["seconds"], decoded["ticks"]) == (5, 77)


@pytest.mark.parametrize("samples", SIZES)
def test_idle_packet_never_flags_saturation(samples):
    words = packets.build_packet(samples, 1, 0, kind=packets.IDLE, saturated=True)
    decoded = link_format.decode([int(w) for w in words], samples)
    assert not decoded["saturated"], "an idle packet carries saturation zero"


@pytest.mark.parametrize("samples", SIZES)
def test_lost_packet_keeps_slice_drops_payload(samples):
    words = packets.build_packet(samples, 1, 5, kind=packets.LOST, beam=11, subband=42,
                                 payload=np.full((samples, 2), -3), zero=(False, True),
                                 schedule_id=2, sequence=77, seconds=1, ticks=2)
    decoded = link_format.decode([int(w) for w in words], samples)
    assert decoded["kind"] == "lost"
    assert (decoded["link"], decoded["slot"], decoded["beam"], decoded["subband"]) == (1, 5, 11, 42)
    assert decoded["payload"] == [(0, 0)] * samples
    assert decoded["zero"] == (False, True)


@pytest.mark.parametrize("samples", SIZES)
@pytest.mark.parametrize("kind", ("data", "idle", "lost"))
def test_model_decoder_reads_reference_packets(samples, kind):
    fields = random_fields(np.random.default_rng(11 + samples), samples, kind)
    decoded = packets.decode_packet(link_format.encode(samples, fields), samples)
    for name, value in fields.items():
        got = decoded[name]
        if name == "payload":
            got = [tuple(int(v) for v in pair) for pair in np.asarray(got).reshape(-1, 2)]
        elif name == "zero":
            got = tuple(bool(v) for v in got)
        assert got == value, name


# Corrupted packets

@pytest.mark.parametrize("samples", SIZES)
def test_every_covered_bit_flip_fails_crc(samples):
    length = 3 * samples // 2
    fields = random_fields(np.random.default_rng(samples), samples, "data")
    words = [int(w) for w in model_packet(samples, fields)]
    link_format.decode(words, samples)
    for index in range(4, 18 + length):
        for bit in range(16):
            bad = list(words)
            bad[index] ^= 1 << bit
            with pytest.raises(link_format.LinkError, match="CRC"):
                link_format.decode(bad, samples)


@pytest.mark.parametrize("samples", SIZES)
def test_model_decoder_rejects_flips(samples):
    length = 3 * samples // 2
    words = [int(w) for w in model_packet(samples, random_fields(np.random.default_rng(1), samples, "data"))]
    for index in range(0, 18 + length):
        for bit in (0, 7, 15):
            bad = list(words)
            bad[index] ^= 1 << bit
            with pytest.raises(Exception):
                packets.decode_packet(bad, samples)


@pytest.mark.parametrize("index", (0, 1, 2, 3))
def test_alignment_fault_fails(index):
    words = link_format.encode(16, random_fields(np.random.default_rng(2), 16, "idle"))
    words[index] ^= 0x0100
    with pytest.raises(link_format.LinkError, match="alignment"):
        link_format.decode(words, 16)


def test_padding_fault_fails():
    words = link_format.encode(16, random_fields(np.random.default_rng(2), 16, "idle"))
    words[127] = 1
    with pytest.raises(link_format.LinkError, match="padding"):
        link_format.decode(words, 16)


# Packet files

def test_packet_file_format(tmp_path):
    rng = np.random.default_rng(4)
    stream = [model_packet(16, random_fields(rng, 16, kind)) for kind in ("data", "idle", "lost")]
    path = tmp_path / "link0.pkt"
    packets.write_packets(str(path), stream)
    lines = path.read_text().splitlines()
    assert len(lines) == 3 * 128
    assert all(re.fullmatch(r"[0-9a-fA-F]{4}", line) for line in lines)
    assert [int(line, 16) for line in lines] == [int(w) for packet in stream for w in packet]
