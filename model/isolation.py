"""Subband and beam isolation of the bit-exact chain against the targets."""

import argparse
import json
import math
import sys

import numpy as np

from model import dsp, geometry, stimulus

TARGETS_DB = {
    "non_adjacent": 50.0,
    "adjacent": 40.0,
    "other_beam": 30.0,
}
MINIMUM_BLOCKS = 16

# Subband and beam of each test tone. Subband 40 and 59 sit at negative
# frequencies, and 59 checks the wrap of its neighbours through subband 63.
TONES = ((8, 3), (21, 9), (40, 14), (59, 0))

# The -3 dBFS tone reaches about 720 LSB at unity gain (16). Gain 32 doubles
# it to 1440, which leaves 3 dB to the 12-bit limit on either component and
# lowers the requantizer's own rounding noise below the input dither.
ISOLATION_GAIN = 32
WARMUP_BLOCKS = 1


# Power per slice

def power_from_samples(y):
    """Mean power of every slice from y int (..., 16, 64, 2), averaged over the leading axes."""
    y = np.asarray(y, dtype=np.float64)
    power = (y ** 2).sum(axis=-1)
    return power.reshape(-1, dsp.BEAMS, dsp.SUBBANDS).mean(axis=0)


def power_from_slices(slices):
    """Mean power from {(beam, subband): int array (..., 2)}, NaN where a slice is absent.

    The testbench passes the 12-bit samples it decoded from the packets of
    each scheduled slice, over the blocks it averaged.
    """
    power = np.full((dsp.BEAMS, dsp.SUBBANDS), np.nan)
    counts = np.zeros((dsp.BEAMS, dsp.SUBBANDS), dtype=np.int64)
    for (beam, subband), samples in slices.items():
        samples = np.asarray(samples, dtype=np.float64).reshape(-1, 2)
        power[beam, subband] = (samples ** 2).sum(axis=1).mean()
        counts[beam, subband] = samples.shape[0]
    return power, counts


# Figures

def _rejection(own, others, floor):
    worst = max(np.nanmax(others), floor)
    return 10 * math.log10(own / worst)


def isolation_figures(power, beam, subband, count, kinds=("adjacent", "non_adjacent", "other_beam")):
    """Rejections in dB of one tone at (beam, subband) from a (16, 64) power map.

    A slice that is absent (NaN) is left out, but the tone's own slice, its
    two neighbours, at least one other subband and one other beam must be
    present. A silent slice is taken as one LSB in one of the count averaged
    samples, so a figure is never better than the averaging can show.
    """
    power = np.asarray(power, dtype=np.float64)
    own = power[beam, subband]
    neighbours = [(subband - 1) % dsp.SUBBANDS, (subband + 1) % dsp.SUBBANDS]
    far = [k for k in range(dsp.SUBBANDS) if k != subband and k not in neighbours]
    beams = [b for b in range(dsp.BEAMS) if b != beam]

    if not np.isfinite(own) or own <= 0:
        raise ValueError(f"no power in the tone's own slice (beam {beam}, subband {subband})")
    subband_kinds = {"adjacent", "non_adjacent"} & set(kinds)
    if subband_kinds and np.any(np.isnan(power[beam, neighbours])):
        raise ValueError("a neighbouring subband of the tone is missing")
    if subband_kinds and np.all(np.isnan(power[beam, far])):
        raise ValueError("no other subband to compare with")
    if "other_beam" in kinds and np.all(np.isnan(power[beams, subband])):
        raise ValueError("no other beam to compare with")

    floor = 1.0 / count
    others = {
        "adjacent": lambda: power[beam, neighbours],
        "non_adjacent": lambda: power[beam, far],
        "other_beam": lambda: power[beams, subband],
    }
    figures = {"beam": beam, "subband": subband, "own_dbfs": 10 * math.log10(own / 2047.0 ** 2)}
    for kind in kinds:
        figures[kind] = _rejection(own, others[kind](), floor)
    return figures


def figures_from_slices(slices, beam, subband, kinds=("adjacent", "non_adjacent", "other_beam")):
    """isolation_figures of one tone from decoded 12-bit samples per slice."""
    power, counts = power_from_slices(slices)
    return isolation_figures(power, beam, subband, int(counts[beam, subband]), kinds)


def judge(per_tone):
    """Worst figure of every kind against its target."""
    verdicts = []
    for name, target in TARGETS_DB.items():
        worst = min(per_tone, key=lambda entry: entry[name])
        value = worst[name]
        verdicts.append({
            "figure": name,
            "worst_db": round(value, 2),
            "target_db": target,
            "tone": [worst["subband"], worst["beam"]],
            "result": "PASS" if value >= target else "MISS",
        })
    return verdicts


# Model run

def run_tone(subband, beam, samples, blocks, seed):
    total = blocks + WARMUP_BLOCKS
    length = total * dsp.BRANCHES * samples
    x = stimulus.tone(length, geometry.subband_centre(subband), geometry.beam_psi(beam), -3.0, True, seed)
    out = dsp.channelize(x, None, [], [(0, geometry.beam_weights_uniform())], [(0, ISOLATION_GAIN)],
                         samples, total)

    # The first block holds the filter's start from zero history
    y = out["y"][WARMUP_BLOCKS:]
    saturated = int(out["sat"][WARMUP_BLOCKS:].sum())
    figures = isolation_figures(power_from_samples(y), beam, subband, blocks * samples)
    figures["saturated_samples"] = saturated
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser(description="isolation figures of the bit-exact model")
    parser.add_argument("--samples", type=int, default=64)
    parser.add_argument("--blocks", type=int, default=16)
    parser.add_argument("--json", dest="json_path")
    args = parser.parse_args(argv)
    if args.blocks < MINIMUM_BLOCKS:
        parser.error(f"power must be averaged over at least {MINIMUM_BLOCKS} blocks")

    per_tone = []
    for index, (subband, beam) in enumerate(TONES):
        expected = geometry.predict_slice(geometry.subband_centre(subband), geometry.beam_psi(beam))
        if expected != (beam, subband):
            raise RuntimeError(f"tone for subband {subband}, beam {beam} predicted at {expected}")
        per_tone.append(run_tone(subband, beam, args.samples, args.blocks, seed=index + 1))

    print(f"samples {args.samples}, blocks {args.blocks} after {WARMUP_BLOCKS} warm-up, "
          f"gain {ISOLATION_GAIN}, -3 dBFS tones with triangular dither")
    print(f"{'subband':>7} {'beam':>4} {'own dBFS':>8} {'adjacent':>8} {'non-adj':>8} {'beams':>8} {'sat':>5}")
    for entry in per_tone:
        print(f"{entry['subband']:>7} {entry['beam']:>4} {entry['own_dbfs']:>8.2f} {entry['adjacent']:>8.2f} "
              f"{entry['non_adjacent']:>8.2f} {entry['other_beam']:>8.2f} {entry['saturated_samples']:>5}")

    verdicts = judge(per_tone)
    saturated = sum(entry["saturated_samples"] for entry in per_tone)
    verdicts.append({
        "figure": "saturated_samples",
        "worst_db": None,
        "target_db": None,
        "count": saturated,
        "result": "PASS" if saturated == 0 else "MISS",
    })
    for verdict in verdicts:
        if verdict["figure"] == "saturated_samples":
            print(f"saturated samples {verdict['count']} (target 0): {verdict['result']}")
        else:
            print(f"worst {verdict['figure'].replace('_', '-')} rejection {verdict['worst_db']:.2f} dB "
                  f"(target {verdict['target_db']:.0f} dB, subband {verdict['tone'][0]} beam {verdict['tone'][1]}): "
                  f"{verdict['result']}")

    if args.json_path:
        with open(args.json_path, "w", encoding="utf-8") as handle:
            json.dump({"samples": args.samples, "blocks": args.blocks, "gain": ISOLATION_GAIN,
                       "tones": per_tone, "verdicts": verdicts}, handle, indent=2)
            handle.write("\n")

    return 1 if any(verdict["result"] == "MISS" for verdict in verdicts) else 0


if __name__ == "__main__":
    sys.exit(main())
