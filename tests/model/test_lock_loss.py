"""Loss of PLL lock in the case files: every domain reset as by the board reset, the new
grid timed from LOCK's rise."""

import copy
import json

import os

import case_files
import link_format
from support import run_code, run_module

SAMPLES = 16
BOARD_RESET, LOCK_LOSS = 6, 16
LOCK_AT = 505  # edges into block 10, between two packets at both sizes

BASE = {
    "name": "lock_base",
    "samples": SAMPLES,
    "reset_edge": 10,
    "sources": [{"tone": {"beam": 3, "subband": 9}, "amplitude_dbfs": -12},
                {"noise": 3.0, "seed": 7}],
    "config": [{"write": "GAIN", "value": 64},
               {"change": {"id": 4, "arm": "next", "schedule": {"slices": [[3, 9], [5, 30]]}}}],
    "blocks": 11,
}


def spec_with(*events):
    spec = copy.deepcopy(BASE)
    spec["events"] = list(events)
    return spec


def generate(tmp_path, spec, name="case"):
    path = tmp_path / (name + ".json")
    path.write_text(json.dumps(spec))
    outdir = tmp_path / name
    result = run_module("model.run", str(path), str(outdir), "--samples", str(SAMPLES))
    return result, outdir


def generated(tmp_path, spec, name="case"):
    """Meta, events and decoded packets of a case whose block sequence restarts."""
    result, outdir = generate(tmp_path, spec, name)
    assert result.returncode == 0, result.stdout
    found = {"meta": case_files.read_meta(os.path.join(outdir, "meta.txt")),
             "events": case_files.read_events(os.path.join(outdir, "events.txt")), "links": []}
    for link in (0, 1):
        words = case_files.lines_of(os.path.join(outdir, "link%d.pkt" % link))
        found["links"].append([link_format.decode([int(word, 16) for word in words[start:start + 128]],
                                                  SAMPLES) for start in range(0, len(words), 128)])
    return found, result.stdout


def restarted(packets):
    """Packets from the first one whose sequence falls back, the start of the new grid."""
    start = next(index for index in range(1, len(packets))
                 if packets[index]["sequence"] < packets[index - 1]["sequence"])
    return packets[start:]


def test_lock_loss_written_as_its_event(tmp_path):
    found, _ = generated(tmp_path, spec_with({"type": "lock_loss", "block": 10, "at": LOCK_AT,
                                              "edges": 40}))
    origin = found["meta"]["grid_origin"]
    edge = origin + 64 * SAMPLES * 10 + LOCK_AT
    assert [e[1] for e in found["events"]].count(BOARD_RESET) == 1
    assert (edge, LOCK_LOSS, edge + 40, 0, 0) in found["events"]
    for link in (0, 1):
        assert restarted(found["links"][link])[0]["sequence"] == 0


def test_grid_starts_after_lock_rises_as_after_reset_n(tmp_path):
    spec = spec_with({"type": "lock_loss", "block": 10, "at": LOCK_AT, "edges": 40})
    path = tmp_path / "case.json"
    path.write_text(json.dumps(spec))
    result = run_code(
        "import json\n"
        "from model import run, timing\n"
        f"epochs, _ = run.board_epochs(json.load(open({str(path)!r})), {SAMPLES})\n"
        "first, second = epochs\n"
        "print(first.origin - first.release_edge, second.origin - second.release_edge,\n"
        "      second.release_edge - second.reset_edge)\n")
    assert result.returncode == 0, result.stdout
    assert result.stdout.split() == ["514", "514", "40"]


def test_packets_after_relock_are_those_after_a_board_reset(tmp_path):
    # LOCK low for 57 edges rises with reset_n of a board reset 32 edges later, one slot on.
    lock, _ = generated(tmp_path, spec_with({"type": "lock_loss", "block": 10, "at": LOCK_AT,
                                             "edges": 57}), "lock")
    board, _ = generated(tmp_path, spec_with({"type": "reset", "block": 10, "at": LOCK_AT + 32}),
                         "board")
    for link in (0, 1):
        after_lock, after_board = restarted(lock["links"][link]), restarted(board["links"][link])
        assert len(after_lock) == len(after_board) > 0
        assert after_lock == after_board, f"link {link} differs after the restart"
        assert any(not fields["zero"][link] for fields in after_lock), \
            f"link {link} never joined after the relock"


def test_lock_loss_needs_its_length(tmp_path):
    for event in ({"type": "lock_loss", "block": 10, "at": LOCK_AT},
                  {"type": "lock_loss", "block": 10, "at": LOCK_AT, "edges": 0},
                  {"type": "lock_loss", "block": 10, "at": LOCK_AT, "edges": 40, "link": 0}):
        result, _ = generate(tmp_path, spec_with(event))
        assert result.returncode != 0, f"the model accepted {event}"
        assert "a lock_loss event takes at, block and edges" in result.stdout


def test_reset_inside_a_lock_loss_refused(tmp_path):
    result, _ = generate(tmp_path, spec_with(
        {"type": "lock_loss", "block": 10, "at": LOCK_AT, "edges": 40},
        {"type": "reset", "block": 10, "at": LOCK_AT + 20}))
    assert result.returncode != 0
    assert "comes before the one at edge" in result.stdout


def test_lock_loss_between_packets_only(tmp_path):
    result, _ = generate(tmp_path, spec_with({"type": "lock_loss", "block": 10, "at": LOCK_AT + 4,
                                              "edges": 40}))
    assert result.returncode != 0
    assert "outside the zero words at the end of its packet" in result.stdout
