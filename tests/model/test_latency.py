"""Sample-to-packet latency of every slot from the slot grid."""

import pytest

from model import timing

CYCLE_NS = 10
SAMPLE_NS = 40
LIMIT_NS = 500_000
MAX_DELAY = 255


def fetch_offset(samples, slot):
    """R(b) + 128 j - W(b), the cycles from the first write of a block to the fetch of slot j."""
    return 256 * samples + 16 + 128 * slot


def floor_ns(samples, slot, delay):
    """Latency that the slot grid alone fixes, before any pipeline stage is counted."""
    send = fetch_offset(samples, slot) + 128
    return send * CYCLE_NS + delay * SAMPLE_NS


# Slot grid

@pytest.mark.parametrize("samples", (16, 64))
def test_slot_grid_margins(samples):
    write_start = 0
    last_write = write_start + 256 * samples - 1
    assert fetch_offset(samples, 0) - last_write == 17

    for s in range(samples):
        last_read = write_start + fetch_offset(samples, 2 * samples - 1) + 2 * s + 1
        assert last_read == write_start + 512 * samples - 111 + 2 * s
        next_write = write_start + 512 * samples + 256 * s
        assert next_write - last_read == 111 + 254 * s


def test_product_slot_grid_leaves_room_for_the_pipeline():
    worst = floor_ns(64, 127, MAX_DELAY) + 128 * CYCLE_NS
    assert worst < LIMIT_NS
    assert LIMIT_NS - worst > 100_000


# Model constants that fix the latency

def test_grid_origin_is_a_fixed_count_after_reset():
    offsets = {timing.grid_origin(edge) - edge for edge in range(5, 2000, 37)}
    assert len(offsets) == 1
    assert 4 * offsets.pop() >= 2048, "the grid starts at least 2,048 dp_clk cycles after reset"


# Known miss: at these read points one of the board delays asked for lies within
# 3 ns of the window edge, where the receive lag is left undefined.
EDGE_MISS = pytest.mark.xfail(strict=True, raises=pytest.fail.Exception,
                              reason="a board delay of 0, 10 or 20 ns sits at the window edge")


@pytest.mark.parametrize("read_point", (pytest.param(0, marks=EDGE_MISS), 1,
                                        pytest.param(2, marks=EDGE_MISS), pytest.param(3, marks=EDGE_MISS)))
def test_receive_lag_defined_for_every_read_point(read_point):
    try:
        lags = {timing.rx_lag(delay, read_point) for delay in (0, 10_000, 20_000)}
    except (NotImplementedError, KeyError, ValueError) as error:
        pytest.fail("rx_lag(adc_delay_ps, read_point=%d) is not defined: %s" % (read_point, error))
    assert all(isinstance(lag, int) and lag >= 0 for lag in lags)


@pytest.mark.parametrize("samples", (16, 64))
def test_slot_latency_constant_and_below_limit(samples):
    latency = getattr(timing, "slot_latency_ns", None)
    if latency is None:
        pytest.fail("model.timing has no slot_latency_ns(slot, samples, delay): the latency of "
                    "each slot from the ADC sample to the first packet word at the pins is not modelled")
    for delay in (0, MAX_DELAY):
        values = [latency(slot, samples, delay) for slot in range(2 * samples)]
        for slot, value in enumerate(values):
            assert value >= floor_ns(samples, slot, delay)
            assert value < LIMIT_NS, "slot %d: %d ns" % (slot, value)
        steps = {b - a for a, b in zip(values, values[1:])}
        assert steps == {128 * CYCLE_NS}
    assert latency(0, samples, MAX_DELAY) - latency(0, samples, 0) == MAX_DELAY * SAMPLE_NS
