"""Reader and format check of a case directory as the verification document gives it."""

import os
import re

import numpy as np

import link_format

META_NAMES = ("samples", "grid_origin", "rx_lag0", "rx_lag1", "adc_delay_ps0", "adc_delay_ps1",
              "packets", "end_edge")
# Pair leads and data drift, which the model always writes; the testbench takes 1600 and 0 where absent
LEAD_NAMES = tuple("skew_ps%d_%d" % (link, pair) for link in (0, 1) for pair in range(9)) \
    + ("data_drift_ps0", "data_drift_ps1")
# Written only where the case asks for them
OPTIONAL_NAMES = ("packets0", "packets1", "pps_first_second")
EVENT_CODES = {1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 17, 18}
HEX_WORD = re.compile(r"[0-9a-fA-F]{4}")
HEX_SAMPLE = re.compile(r"[0-9a-fA-F]{64}")


class CaseFileError(Exception):
    pass


def lines_of(path):
    if not os.path.exists(path):
        raise CaseFileError("%s is missing" % os.path.basename(path))
    with open(path) as handle:
        return handle.read().splitlines()


def read_meta(path):
    meta = {}
    for number, line in enumerate(lines_of(path), start=1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in META_NAMES + LEAD_NAMES + OPTIONAL_NAMES \
                or not re.fullmatch(r"-?\d+", fields[1]):
            raise CaseFileError("meta.txt line %d not understood: %r" % (number, line))
        if fields[0] in meta:
            raise CaseFileError("meta.txt names %s twice" % fields[0])
        meta[fields[0]] = int(fields[1])
    missing = [name for name in META_NAMES + LEAD_NAMES if name not in meta]
    if missing:
        raise CaseFileError("meta.txt lacks %s" % ", ".join(missing))
    return meta


def read_adc(path):
    """ADC samples as int (K, 16, 2), I then Q, element e at bits 16e+15 to 16e."""
    values = []
    for number, line in enumerate(lines_of(path)):
        if not HEX_SAMPLE.fullmatch(line):
            raise CaseFileError("adc.hex line %d is not 64 hex digits: %r" % (number + 1, line))
        values.append(int(line, 16))
    samples = np.zeros((len(values), 16, 2), dtype=np.int64)
    for k, value in enumerate(values):
        for element in range(16):
            samples[k, element, 0] = value >> (16 * element + 8) & 0xFF
            samples[k, element, 1] = value >> (16 * element) & 0xFF
    return np.where(samples >= 128, samples - 256, samples)


def read_events(path):
    events = []
    for number, line in enumerate(lines_of(path), start=1):
        fields = line.split()
        if len(fields) != 5 or not all(re.fullmatch(r"\d+", f) for f in fields[:2]) \
                or not all(re.fullmatch(r"[0-9a-fA-F]+", f) for f in fields[2:]):
            raise CaseFileError("events.txt line %d not understood: %r" % (number, line))
        edge, code = int(fields[0]), int(fields[1])
        if code not in EVENT_CODES:
            raise CaseFileError("events.txt line %d: unknown event code %d" % (number, code))
        if events and edge < events[-1][0]:
            raise CaseFileError("events.txt line %d: edge %d before %d" % (number, edge, events[-1][0]))
        events.append((edge, code) + tuple(int(f, 16) for f in fields[2:]))
    ends = [event for event in events if event[1] == 9]
    if len(ends) != 1 or events[-1][1] != 9:
        raise CaseFileError("events.txt must end with exactly one end event")
    return events


def read_link(path, link, samples):
    lines = lines_of(path)
    for number, line in enumerate(lines, start=1):
        if not HEX_WORD.fullmatch(line):
            raise CaseFileError("%s line %d is not one 16-bit hex word: %r"
                                % (os.path.basename(path), number, line))
    if len(lines) % 128:
        raise CaseFileError("%s holds %d words, not whole packets" % (os.path.basename(path), len(lines)))

    decoded = []
    slots = 2 * samples
    for index in range(len(lines) // 128):
        words = [int(line, 16) for line in lines[128 * index:128 * index + 128]]
        try:
            fields = link_format.decode(words, samples)
        except link_format.LinkError as error:
            raise CaseFileError("link %d packet %d: %s" % (link, index, error))
        if fields["link"] != link or fields["slot"] != index % slots \
                or fields["sequence"] != (index // slots) % (1 << 24):
            raise CaseFileError("link %d packet %d: link %d, slot %d, sequence %d out of order"
                                % (link, index, fields["link"], fields["slot"], fields["sequence"]))
        decoded.append(fields)
    return decoded


def check_case(directory):
    """Read and check every file of a case directory, raising CaseFileError on the first fault."""
    meta = read_meta(os.path.join(directory, "meta.txt"))
    if meta["samples"] not in (16, 64):
        raise CaseFileError("samples %d is not a build size" % meta["samples"])
    adc = read_adc(os.path.join(directory, "adc.hex"))
    if len(adc) < meta["end_edge"] + 1:
        raise CaseFileError("adc.hex ends at sample %d before end edge %d" % (len(adc) - 1, meta["end_edge"]))
    events = read_events(os.path.join(directory, "events.txt"))
    if events[-1][0] != meta["end_edge"]:
        raise CaseFileError("end event at edge %d, meta.txt says %d" % (events[-1][0], meta["end_edge"]))

    links = []
    for link in (0, 1):
        packets = read_link(os.path.join(directory, "link%d.pkt" % link), link, meta["samples"])
        if len(packets) != meta["packets"]:
            raise CaseFileError("link%d.pkt holds %d packets, meta.txt says %d"
                                % (link, len(packets), meta["packets"]))
        links.append(packets)
    return {"meta": meta, "adc": adc, "events": events, "links": links}
