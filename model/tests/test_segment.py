# -----------------------------------------------------------------------------
# test_segment.py    Segment cascades, boundary, strip map and debug chain
# -----------------------------------------------------------------------------

import random

import pytest

from dsp_model import (ADDRESS_BOUNDARY, ADDRESS_CHAIN_HI, ADDRESS_CHAIN_LO,
                       ADDRESS_DEBUG_CTRL, OKAY, OP_WRITE, SLVERR, BusCommand,
                       Segment, SliceInputs)
from runner import MASK48, configured_segment, opmode, segment_inputs, split_ab

X_M, X_AB = 1, 2
Z_P, Z_PCIN = 2, 3

# The released segment and its derivative
SLICE_COUNTS = (24, 28)
SIZE_VALUES = {24: 0x00000C18, 28: 0x00000E1C}
DRAIN_CYCLES = {24: 28, 28: 32}

counts = pytest.mark.parametrize("slices", SLICE_COUNTS)


# =============================================================================
# Cascaded FIR
# =============================================================================

def test_four_tap_fir_across_tile_boundary():
    # Systolic form: x moves north through A1 and A2 of every slice, the sums
    # move north through P, and slices 1 and 2 sit in different tiles.
    settings = {number: dict(a_input=int(number > 0), acout_sel=1)
                for number in range(4)}
    segment = configured_segment(settings=settings)

    rng = random.Random(4)
    taps = [rng.randrange(-2**17, 2**17) for _ in range(4)]
    samples = [rng.randrange(-2**26, 2**26) for _ in range(48)]
    cycles = len(samples) + 12

    outputs = []
    for cycle in range(cycles):
        sample = samples[cycle] if cycle < len(samples) else 0
        west = {number: SliceInputs.enabled(b=taps[number] & 0x3FFFF,
                                            opmode=opmode(x=X_M, z=Z_PCIN))
                for number in range(4)}
        west[0].a = sample & 0x3FFFFFFF
        outputs.append(segment.step(segment_inputs(segment, west)).east_p[3])

    for n in range(len(samples)):
        expected = sum(taps[k] * samples[n - k] for k in range(4) if n >= k)
        assert outputs[n + 8] == expected & MASK48, f"output {n}"


@counts
def test_b_and_p_cascade_reach_north_ports(slices):
    settings = {number: dict(b_input=1) for number in range(1, slices)}
    segment = configured_segment(slices, settings)
    chain = {number: SliceInputs.enabled(opmode=opmode(z=Z_PCIN))
             for number in range(slices)}
    chain[0] = SliceInputs.enabled(b=0x2BCDE, opmode=opmode(x=X_AB, z=Z_PCIN))

    seen = []
    for _ in range(slices + 6):
        outputs = segment.step(segment_inputs(segment, chain))
        seen.append((outputs.north_b, outputs.north_p))

    # one B register a slice, one P register a slice
    assert [b for b, _ in seen].index(0x2BCDE) == slices
    assert [p for _, p in seen].index(0x2BCDE) == slices + 1


# =============================================================================
# Segment boundary registers
# =============================================================================

def boundary_run(boundary, upstream, enables, clears):
    segment = configured_segment()
    assert segment.write(ADDRESS_BOUNDARY, boundary).resp == OKAY
    seen = []
    for cycle, value in enumerate(upstream):
        west = SliceInputs.enabled(opmode=opmode(z=Z_PCIN), cep=enables[cycle],
                                   rstp=clears[cycle])
        if cycle == 0:
            west.cep = 1
        inputs = segment_inputs(segment, {0: west}, south_p=value)
        seen.append(segment.step(inputs).east_p[0])
    return seen


STALL_UPSTREAM = [1, 2, 3, 4, 5, 5, 6, 7, 8, 9]
STALL_ENABLES = [1, 1, 1, 1, 0, 1, 1, 1, 1, 1]
CLEAR_UPSTREAM = [1, 2, 3, 4, 0, 1, 2, 3, 4, 5]
CLEAR_RESETS = [0, 0, 0, 1, 0, 0, 0, 0, 0, 0]
NONE = [0] * 10
ALL = [1] * 10


@pytest.mark.parametrize("boundary, expected", [
    (0b000, [0, 0, 1, 2, 3, 3, 4, 5, 6, 7]),
    (0b100, [0, 0, 1, 2, 3, 3, 5, 5, 6, 7]),
])
def test_boundary_stall(boundary, expected):
    # the upstream P holds during the stall; only BOUNDARY bit 2 = 0 keeps
    # every value once
    assert boundary_run(boundary, STALL_UPSTREAM, STALL_ENABLES, NONE) == \
        expected


@pytest.mark.parametrize("boundary, expected", [
    (0b000, [0, 0, 1, 2, 0, 0, 0, 1, 2, 3]),
    (0b100, [0, 0, 1, 2, 0, 4, 0, 1, 2, 3]),
])
def test_boundary_clear(boundary, expected):
    assert boundary_run(boundary, CLEAR_UPSTREAM, ALL, CLEAR_RESETS) == \
        expected


def test_boundary_a_and_b_banks_follow_their_enables():
    segment = configured_segment(settings={0: dict(a_input=1, b_input=1)})
    west = SliceInputs(cea1=1, ceb=0, cectrl=1, opmode=opmode(x=X_AB))
    segment.step(segment_inputs(segment, {0: west}, south_a=5, south_b=6))
    assert (segment.bnd_a, segment.bnd_b) == (5, 0)

    west = SliceInputs(cea1=0, ceb=1, rsta=1)
    segment.step(segment_inputs(segment, {0: west}, south_a=7, south_b=8))
    assert (segment.bnd_a, segment.bnd_b) == (0, 8)

    segment.write(ADDRESS_BOUNDARY, 0b011)
    segment.step(segment_inputs(segment, {0: SliceInputs(rsta=1, rstb=1)},
                                south_a=9, south_b=10))
    assert (segment.bnd_a, segment.bnd_b) == (9, 10)


def test_boundary_cleared_by_core_reset():
    segment = configured_segment()
    segment.write(ADDRESS_BOUNDARY, 7)
    segment.step(segment_inputs(segment, south_a=1, south_b=2, south_p=3))
    assert (segment.bnd_a, segment.bnd_b, segment.bnd_p) == (1, 2, 3)
    segment.step(segment_inputs(segment, rst_n=0))
    segment.step(segment_inputs(segment, rst_n=0, south_a=1, south_b=2,
                                south_p=3))
    assert (segment.bnd_a, segment.bnd_b, segment.bnd_p) == (0, 0, 0)
    assert segment.read(ADDRESS_BOUNDARY).data == 0


# =============================================================================
# Address map
# =============================================================================

def read_map(slices):
    top = slices - 1
    return [
        (0x000, OKAY, 0xFE),
        (0x002, OKAY, 0xFE),
        ((top - 1) * 32 + 16, OKAY, 0),
        (top * 32, OKAY, 0xFE),
        (top * 32 + 20, SLVERR, 0),
        (top * 32 + 28, SLVERR, 0),
        (slices * 32, SLVERR, 0),
        (slices * 32 + 16, SLVERR, 0),
        (31 * 32, SLVERR, 0),
        (0x3FC, SLVERR, 0),
        (0x400, SLVERR, 0),
        (0x7FC, SLVERR, 0),
        (0x800, OKAY, 0x44535001),
        (0x803, OKAY, 0x44535001),
        (0x804, OKAY, SIZE_VALUES[slices]),
        (0x808, OKAY, 0),
        (0x80C, OKAY, 0),
        (0x810, OKAY, 0),
        (0x814, OKAY, 0),
        (0x818, SLVERR, 0),
        (0xFFC, SLVERR, 0),
    ]


def write_map(slices):
    top = slices - 1
    return [
        (0x000, OKAY),
        ((top - 1) * 32 + 16, OKAY),
        (top * 32 + 4, OKAY),
        (top * 32 + 20, SLVERR),
        (slices * 32, SLVERR),
        (slices * 32 + 4, SLVERR),
        (0x400, SLVERR),
        (0x800, SLVERR),
        (0x804, SLVERR),
        (0x808, OKAY),
        (0x80C, OKAY),
        (0x810, SLVERR),
        (0x814, SLVERR),
        (0x818, SLVERR),
    ]


@pytest.mark.parametrize("slices, address, resp, data", [
    (slices, *entry) for slices in SLICE_COUNTS for entry in read_map(slices)])
def test_read_map(slices, address, resp, data):
    response = Segment(slices).read(address)
    assert (response.resp, response.data) == (resp, data)


@pytest.mark.parametrize("slices, address, resp", [
    (slices, *entry) for slices in SLICE_COUNTS for entry in write_map(slices)])
def test_write_map(slices, address, resp):
    assert Segment(slices).write(address, 0).resp == resp


class RecordingSegment(Segment):
    """A segment that keeps every command the strip issues to tile 0."""

    def __init__(self, slices):
        super().__init__(slices)
        self.issued = []

    def step(self, inputs, issue=None, **edge):
        if issue is not None:
            self.issued.append(issue)
        return super().step(inputs, issue=issue, **edge)


@counts
def test_missing_slices_change_nothing(slices):
    segment = RecordingSegment(slices)
    segment.wait_idle()
    for number in range(slices, 32):
        for word in range(8):
            address = number * 32 + word * 4
            assert segment.write(address, 0xFFFFFFFF).resp == SLVERR
            response = segment.read(address)
            assert (response.resp, response.data) == (SLVERR, 0)
    assert segment.issued == []
    for number in range(slices):
        for word in range(5):
            expected = 0xFE if word == 0 else 0
            assert segment.read(number * 32 + word * 4).data == expected


def test_size_and_top_slice_at_32():
    segment = Segment(32)
    assert segment.read(0x804).data == 0x00001020
    assert segment.read(31 * 32 + 16).resp == OKAY
    assert segment.write(31 * 32 + 4, 0x5A5A5A5A).resp == OKAY
    assert segment.read(31 * 32 + 4).data == 0x5A5A5A5A


def test_boundary_register_strobes():
    segment = Segment()
    assert segment.write(ADDRESS_BOUNDARY, 0xFFFFFFFF, strb=0xE).resp == OKAY
    assert segment.read(ADDRESS_BOUNDARY).data == 0
    segment.write(ADDRESS_BOUNDARY, 0xFFFFFFFD, strb=0x1)
    assert segment.read(ADDRESS_BOUNDARY).data == 5


@counts
def test_write_reaches_only_its_slice(slices):
    segment = Segment(slices)
    assert segment.write(7 * 32 + 4, 0x13579BDF, strb=0x9).resp == OKAY
    for number in range(slices):
        for word in range(5):
            expected = 0xFE if word == 0 else 0
            if (number, word) == (7, 1):
                expected = 0x1300_00DF
            assert segment.read(number * 32 + word * 4).data == expected


# =============================================================================
# Bus hops and reset wave
# =============================================================================

@counts
def test_write_lands_in_tile_k_two_plus_k_cycles_after_issue(slices):
    for tile in (0, 1, 5, slices // 2 - 1):
        segment = configured_segment(slices)
        command = BusCommand(valid=1, op=OP_WRITE, hops=tile, slice=0, word=1,
                             strb=0xF, data=0xD00D)
        segment.step(segment_inputs(segment), issue=command)
        landed = None
        for cycle in range(1, 20):
            segment.step(segment_inputs(segment))
            if segment.attributes_of(2 * tile).pattern and landed is None:
                landed = cycle
        assert landed == 2 + tile
        changed = [number for number in range(slices)
                   if segment.attributes_of(number).pattern]
        assert changed == [2 * tile]


@counts
def test_read_returns_after_two_hops_a_tile(slices):
    for tile in (0, 3, slices // 2 - 1):
        segment = configured_segment(slices)
        start = segment.cycle
        assert segment.read(tile * 64).data == 0xFE
        assert segment.cycle - start == 2 * tile + 4


@counts
def test_tile_k_resets_k_plus_one_cycles_after_the_strip(slices):
    segment = configured_segment(slices)
    segment.write(20 * 32 + 4, 0x1)
    counting = {number: SliceInputs.enabled(**split_ab(1),
                                            opmode=opmode(x=X_AB, z=Z_P))
                for number in range(slices)}
    history = []
    for cycle in range(slices + 16):
        inputs = segment_inputs(segment, counting,
                                rst_n=int(cycle not in (10, 11)))
        history.append(segment.step(inputs).east_p)

    # rst_n low in cycles 10 and 11, so tile k is in reset in cycles 12 + k
    # and 13 + k and is cleared at the edges that end them
    for number in range(slices):
        tile = number // 2
        last = 12 + tile
        assert history[last][number] == last - 1
        assert history[last + 1][number] == 0
        assert history[last + 2][number] == 0
        assert history[last + 3][number] == 0
        assert history[last + 4][number] == 1
    assert segment.attributes_of(20).pattern == 0


@counts
def test_read_in_flight_at_core_reset_gets_slverr(slices):
    segment = configured_segment(slices)
    segment.write(0 * 32 + 4, 0x55)
    start = segment.cycle
    top = slices - 1

    def stimulus(cycle):
        return segment_inputs(segment,
                              rst_n=int(cycle not in (start + 6, start + 7)))

    assert segment.read(top * 32 + 4, stimulus).resp == SLVERR
    response = segment.read(0 * 32 + 4)
    assert (response.resp, response.data) == (OKAY, 0)
    assert segment.read(top * 32).data == 0xFE


@counts
def test_no_access_during_drain(slices):
    segment = configured_segment(slices)
    segment.step(segment_inputs(segment, rst_n=0))
    segment.step(segment_inputs(segment, rst_n=0))
    out_of_reset = segment.cycle + 1
    segment.read(0x800)
    assert segment.cycle >= out_of_reset + DRAIN_CYCLES[slices]


@counts
def test_capture_killed_by_core_reset(slices):
    segment = configured_segment(slices)
    counting = counting_stimulus(segment)
    start = segment.cycle

    def stimulus(cycle):
        inputs = counting(cycle)
        inputs.rst_n = int(cycle not in (start + 3, start + 4))
        return inputs

    assert segment.write(ADDRESS_DEBUG_CTRL, 1, stimulus=stimulus).resp == \
        SLVERR
    segment.wait_idle()
    assert [segment.debug_of(number) for number in range(slices)] == \
        [0] * slices


# =============================================================================
# Debug capture and chain
# =============================================================================

def counting_stimulus(segment):
    west = {number: SliceInputs.enabled(**split_ab(number + 1),
                                        opmode=opmode(x=X_AB, z=Z_P))
            for number in range(segment.slice_count)}

    def stimulus(cycle):
        return segment_inputs(segment, west)

    return stimulus


@counts
def test_capture_is_one_cycle_snapshot_and_shifts_in_order(slices):
    segment = configured_segment(slices)
    stimulus = counting_stimulus(segment)
    for _ in range(20):
        segment.step(stimulus(segment.cycle))

    first = segment.cycle
    assert segment.write(ADDRESS_DEBUG_CTRL, 1, stimulus=stimulus).resp == OKAY
    last = segment.cycle

    values = []
    for _ in range(slices + 2):
        assert segment.write(ADDRESS_DEBUG_CTRL, 2, stimulus=stimulus).resp == \
            OKAY
        low = segment.read(ADDRESS_CHAIN_LO, stimulus)
        high = segment.read(ADDRESS_CHAIN_HI, stimulus)
        values.append(high.data << 32 | low.data)

    # slice i adds i + 1 every cycle, so one snapshot gives i + 1 times one
    # common count, and the count lies inside the capture access
    count = values[0]
    assert count > 0
    assert values[:slices] == [(number + 1) * count
                               for number in range(slices)]
    snapshot = first - 20 + 1 + count
    assert first <= snapshot < last
    assert values[slices:] == [0, 0]


@counts
def test_capture_needs_strobe_zero_and_prefers_capture(slices):
    segment = configured_segment(slices)
    stimulus = counting_stimulus(segment)
    segment.write(ADDRESS_DEBUG_CTRL, 1, strb=0xE, stimulus=stimulus)
    assert segment.debug_of(0) == 0
    segment.write(ADDRESS_DEBUG_CTRL, 3, strb=0x1, stimulus=stimulus)
    assert segment.debug_of(0) != 0
    snapshot = [segment.debug_of(number) for number in range(slices)]
    assert snapshot[5] == 6 * snapshot[0]


@counts
def test_chain_high_word(slices):
    segment = configured_segment(slices)
    for number in range(slices):
        segment.tiles[number // 2].debug[number % 2] = 0xABCD_0123_4567 + number
    segment.write(ADDRESS_DEBUG_CTRL, 2)
    assert segment.read(ADDRESS_CHAIN_HI).data == 0xABCD
    assert segment.read(ADDRESS_CHAIN_LO).data == 0x0123_4567
    segment.write(ADDRESS_DEBUG_CTRL, 2)
    assert segment.chain_value() == 0xABCD_0123_4568
