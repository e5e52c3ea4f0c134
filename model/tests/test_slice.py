# -----------------------------------------------------------------------------
# test_slice.py    Slice datapath against hand-worked results
# -----------------------------------------------------------------------------

import random

import pytest

from dsp_model import UnspecifiedOperation
from runner import MASK48, SliceInputs, SliceRunner, opmode, split_ab

X_ZERO, X_M, X_AB = 0, 1, 2
Z_C, Z_P, Z_PCIN = 1, 2, 3
W_C, W_P = 1, 2


# =============================================================================
# Accumulator
# =============================================================================

def test_clearable_accumulator():
    rng = random.Random(11)
    count = 40
    a_values = [rng.randrange(-2**26, 2**26) for _ in range(count)]
    b_values = [rng.randrange(-2**17, 2**17) for _ in range(count)]
    clears = [i % 7 == 0 for i in range(count)]

    # A takes two more registers than B, so B trails A by two cycles, and the
    # opmode of sample i meets its product three cycles after A.
    cycles = count + 8
    sequence = [SliceInputs.enabled() for _ in range(cycles)]
    for i in range(count):
        sequence[i].a = a_values[i] & (2**30 - 1)
        sequence[i + 2].b = b_values[i] & (2**18 - 1)
        sequence[i + 3].opmode = opmode(x=X_M, z=0 if clears[i] else Z_P)
    outputs = SliceRunner().run(sequence)

    total = 0
    for i in range(count):
        total = (0 if clears[i] else total) + a_values[i] * b_values[i]
        assert outputs[i + 5].p == total & MASK48, f"sample {i}"


def test_accumulator_cleared_by_rstp():
    sequence = [SliceInputs.enabled(**split_ab(3), opmode=opmode(x=X_AB, z=Z_P))
                for _ in range(12)]
    sequence[6].rstp = 1
    values = [outputs.p for outputs in SliceRunner().run(sequence)]

    # A:B and the opmode are registered once, then P adds 3 every cycle
    assert values == [0, 0, 3, 6, 9, 12, 15, 0, 3, 6, 9, 12]


def test_stalled_accumulator_holds():
    sequence = [SliceInputs.enabled(**split_ab(5), opmode=opmode(x=X_AB, z=Z_P))
                for _ in range(9)]
    sequence[4].cep = 0
    sequence[5].cep = 0
    values = [outputs.p for outputs in SliceRunner().run(sequence)]
    assert values == [0, 0, 5, 10, 15, 15, 15, 20, 25]


# =============================================================================
# Lanes
# =============================================================================

@pytest.mark.parametrize("lanes, expected", [
    (0, 0x001001001000),
    (1, 0x001000001000),
    (2, 0x000000000000),
    (3, 0x000000000000),
])
def test_lane_add_wraps_in_each_lane(lanes, expected):
    west = SliceInputs.enabled(**split_ab(0x001001001001), c=0xFFFFFFFFFFFF,
                               opmode=opmode(x=X_AB, z=Z_C))
    outputs = SliceRunner(lanes=lanes).run([west] * 3)
    assert outputs[2].p == expected


def lane_sum(x, z, width, subtract=False):
    result = 0
    for offset in range(0, 48, width):
        lane_x = (x >> offset) % (1 << width)
        lane_z = (z >> offset) % (1 << width)
        lane = lane_z - lane_x if subtract else lane_z + lane_x
        result += (lane % (1 << width)) << offset
    return result


@pytest.mark.parametrize("lanes, width", [(1, 24), (2, 12)])
@pytest.mark.parametrize("alumode", [0, 1])
def test_random_lane_arithmetic(lanes, width, alumode):
    rng = random.Random(lanes * 10 + alumode)
    runner = SliceRunner(lanes=lanes, areg=1, breg=0, creg=0, preg=0)
    for _ in range(200):
        ab = rng.getrandbits(48)
        c = rng.getrandbits(48)
        west = SliceInputs.enabled(**split_ab(ab), c=c, alumode=alumode,
                                   opmode=opmode(x=X_AB, z=Z_C))
        runner.step(west)
        outputs = runner.step(west)
        assert outputs.p == lane_sum(ab, c, width, subtract=alumode == 1)


def test_lanes_ignored_unless_x_is_ab():
    # X from the product: one 48-bit lane whatever LANES holds
    west = SliceInputs.enabled(a=1, b=1, c=0x000FFF000FFF,
                               opmode=opmode(x=X_M, z=Z_C))
    outputs = SliceRunner(lanes=2).run([west] * 6)
    assert outputs[5].p == 0x000FFF001000

    # X zero, Z and W from C: still one lane
    west = SliceInputs.enabled(c=0x000000000800, opmode=opmode(z=Z_C, w=W_C))
    outputs = SliceRunner(lanes=2).run([west] * 3)
    assert outputs[2].p == 0x000000001000


# =============================================================================
# Subtract and logic
# =============================================================================

@pytest.mark.parametrize("alumode, expected", [
    (0b000, 100 + 100 + 7 * 6),
    (0b001, 100 - (100 + 7 * 6)),
    (0b010, 100 + 100 + 7 * 6),
    (0b011, 100 - (100 + 7 * 6)),
])
def test_add_and_subtract_encodings(alumode, expected):
    west = SliceInputs.enabled(a=7, b=6, c=100, alumode=alumode,
                               opmode=opmode(x=X_M, z=Z_C, w=W_C))
    outputs = SliceRunner().run([west] * 6)
    assert outputs[5].p == expected & MASK48


def test_subtract_from_cascade():
    # PCIN - (C + A:B)
    west = SliceInputs.enabled(**split_ab(0x40000), c=5, alumode=1,
                               opmode=opmode(x=X_AB, z=Z_PCIN, w=W_C))
    runner = SliceRunner(preg=0)
    runner.step(west, pcin=1000)
    assert runner.step(west, pcin=1000).p == (1000 - 5 - 0x40000) & MASK48


@pytest.mark.parametrize("alumode, operation", [
    (0b100, lambda x, z: x & z),
    (0b101, lambda x, z: x | z),
    (0b110, lambda x, z: x ^ z),
    (0b111, lambda x, z: ~(x ^ z) & MASK48),
])
def test_logic_operations(alumode, operation):
    rng = random.Random(alumode)
    runner = SliceRunner(lanes=2)
    for _ in range(50):
        x = rng.getrandbits(48)
        z = rng.getrandbits(48)
        west = SliceInputs.enabled(**split_ab(x), c=z, alumode=alumode,
                                   opmode=opmode(x=X_AB, z=Z_C, w=W_C))
        outputs = runner.run([west] * 3)
        assert outputs[2].p == operation(x, z)


def test_logic_with_zero_x():
    west = SliceInputs.enabled(c=0x0F0F0F0F0F0F, alumode=0b111,
                               opmode=opmode(x=3, z=Z_C))
    outputs = SliceRunner().run([west] * 3)
    assert outputs[2].p == 0xF0F0F0F0F0F0


# =============================================================================
# Pre-adder and multiplier
# =============================================================================

@pytest.mark.parametrize("inmode, a, d, expected", [
    (0, 5, 100, 5),
    (1, 5, 100, 105),
    (2, 5, 100, 95),
    (3, 5, 100, 100),
    (2, 1, 0, -1),
    (1, 2**26 - 1, 1, -2**26),
    (0, 0x3FFFFFFF, 0, -1),
])
def test_preadder(inmode, a, d, expected):
    west = SliceInputs.enabled(a=a, d=d, b=3, inmode=inmode,
                               opmode=opmode(x=X_M))
    outputs = SliceRunner(areg=0, dreg=0, adreg=0, mreg=0, preg=0).run([west] * 2)
    assert outputs[1].p == (expected * 3) & MASK48


@pytest.mark.parametrize("ad, b", [
    (-2**26, -2**17),
    (2**26 - 1, -2**17),
    (-2**26, 2**17 - 1),
    (2**26 - 1, 2**17 - 1),
    (-1, -1),
    (12345, -678),
])
def test_multiplier_corners(ad, b):
    west = SliceInputs.enabled(a=ad & (2**30 - 1), b=b & (2**18 - 1),
                               opmode=opmode(x=X_M))
    outputs = SliceRunner().run([west] * 6)
    assert outputs[5].p == (ad * b) & MASK48


# =============================================================================
# Pattern detector
# =============================================================================

PATTERN = 0x123456789ABC
IGNORE = 0x00000000000F


@pytest.mark.parametrize("value, detect, bdetect", [
    (PATTERN, 1, 0),
    (PATTERN ^ 0x5, 1, 0),
    (PATTERN ^ 0x10, 0, 0),
    (PATTERN ^ MASK48, 0, 1),
    (PATTERN ^ MASK48 ^ 0x3, 0, 1),
    (PATTERN ^ MASK48 ^ 0x800000000000, 0, 0),
])
def test_stored_pattern_with_mask(value, detect, bdetect):
    west = SliceInputs.enabled(**split_ab(value), opmode=opmode(x=X_AB))
    outputs = SliceRunner(pattern=PATTERN, mask=IGNORE).run([west] * 3)
    assert outputs[1].detect == 0
    assert (outputs[2].p, outputs[2].detect, outputs[2].bdetect) == \
        (value, detect, bdetect)


def test_pattern_from_c():
    runner = SliceRunner(pat_source=1, mask=0xFF0000000000, pattern=0)
    west = SliceInputs.enabled(**split_ab(0x00ABCDEF0123), c=0x77ABCDEF0123,
                               opmode=opmode(x=X_AB))
    outputs = runner.run([west] * 3)
    assert (outputs[2].detect, outputs[2].bdetect) == (1, 0)

    west.c = 0x00ABCDEF0122
    outputs = runner.run([west] * 3)
    assert (outputs[2].detect, outputs[2].bdetect) == (0, 0)

    west.c = 0x99543210FEDC
    outputs = runner.run([west] * 3)
    assert (outputs[2].detect, outputs[2].bdetect) == (0, 1)


def test_detect_cleared_and_held_with_p():
    runner = SliceRunner(pattern=0)
    west = SliceInputs.enabled(opmode=opmode(x=X_AB))
    assert [o.detect for o in runner.run([west] * 3)] == [0, 1, 1]

    cleared = SliceInputs.enabled(opmode=opmode(x=X_AB), rstp=1)
    stalled = SliceInputs.enabled(opmode=opmode(x=X_AB), cep=0)
    sequence = [cleared, stalled, stalled, west, west]
    assert [o.detect for o in runner.run(sequence)] == [1, 0, 0, 0, 1]


# =============================================================================
# Latency of every depth setting
# =============================================================================

def first_change(runner, base, changed, at=8, cycles=16):
    values = []
    for cycle in range(cycles):
        outputs = runner.step(changed if cycle >= at else base)
        values.append(outputs.p)
    moved = [cycle for cycle in range(at, cycles)
             if values[cycle] != values[at - 1]]
    return moved[0] - at


A_CASES = [
    (dict(), 5),
    (dict(areg=3), 5),
    (dict(areg=1), 4),
    (dict(areg=0), 3),
    (dict(adreg=0), 4),
    (dict(mreg=0), 4),
    (dict(preg=0), 4),
    (dict(areg=0, adreg=0, mreg=0, preg=0), 0),
]


@pytest.mark.parametrize("fields, latency", A_CASES)
def test_a_latency(fields, latency):
    base = SliceInputs.enabled(a=0, b=1, opmode=opmode(x=X_M))
    changed = SliceInputs.enabled(a=9, b=1, opmode=opmode(x=X_M))
    assert first_change(SliceRunner(**fields), base, changed) == latency


@pytest.mark.parametrize("fields, latency", [
    (dict(), 4),
    (dict(dreg=0), 3),
    (dict(dreg=0, adreg=0), 2),
    (dict(dreg=0, adreg=0, mreg=0, preg=0), 0),
])
def test_d_latency(fields, latency):
    base = SliceInputs.enabled(d=0, b=1, inmode=3, opmode=opmode(x=X_M))
    changed = SliceInputs.enabled(d=9, b=1, inmode=3, opmode=opmode(x=X_M))
    assert first_change(SliceRunner(**fields), base, changed) == latency


@pytest.mark.parametrize("fields, latency", [
    (dict(), 3),
    (dict(breg=0), 2),
    (dict(breg=0, mreg=0), 1),
    (dict(breg=0, mreg=0, preg=0), 0),
])
def test_b_latency(fields, latency):
    base = SliceInputs.enabled(a=7, b=0, opmode=opmode(x=X_M))
    changed = SliceInputs.enabled(a=7, b=9, opmode=opmode(x=X_M))
    assert first_change(SliceRunner(**fields), base, changed) == latency


@pytest.mark.parametrize("fields, latency", [
    (dict(), 2),
    (dict(creg=0), 1),
    (dict(preg=0), 1),
    (dict(creg=0, preg=0), 0),
])
def test_c_latency(fields, latency):
    base = SliceInputs.enabled(c=0, opmode=opmode(z=Z_C))
    changed = SliceInputs.enabled(c=9, opmode=opmode(z=Z_C))
    assert first_change(SliceRunner(**fields), base, changed) == latency


@pytest.mark.parametrize("operand, fields, latency", [
    ("a", dict(), 2),
    ("a", dict(areg=3), 2),
    ("a", dict(areg=1), 1),
    ("a", dict(areg=0), 1),
    ("a", dict(preg=0), 1),
    ("b", dict(), 2),
    ("b", dict(breg=0), 1),
    ("b", dict(breg=0, preg=0), 0),
])
def test_ab_latency(operand, fields, latency):
    base = SliceInputs.enabled(opmode=opmode(x=X_AB))
    changed = SliceInputs.enabled(opmode=opmode(x=X_AB), **{operand: 9})
    assert first_change(SliceRunner(**fields), base, changed) == latency


@pytest.mark.parametrize("fields, latency", [(dict(), 2), (dict(preg=0), 1)])
def test_opmode_latency(fields, latency):
    base = SliceInputs.enabled(c=9, opmode=opmode())
    changed = SliceInputs.enabled(c=9, opmode=opmode(z=Z_C))
    assert first_change(SliceRunner(**fields), base, changed) == latency


def test_inmode_meets_d_in_the_rated_setting():
    base = SliceInputs.enabled(a=1, d=2, b=1, inmode=0, opmode=opmode(x=X_M))
    changed = SliceInputs.enabled(a=1, d=2, b=1, inmode=3, opmode=opmode(x=X_M))
    assert first_change(SliceRunner(), base, changed) == 4


# =============================================================================
# Banks, resets and cascades
# =============================================================================

@pytest.mark.parametrize("loaded, observed, modes, depth, expected", [
    (dict(a=7, cea1=1), dict(), dict(opmode=opmode(x=X_AB)), 2, 7 << 18),
    (dict(a=7, cea2=1), dict(b=1), dict(opmode=opmode(x=X_M)), 1, 7),
    (dict(b=5, ceb=1), dict(a=1), dict(opmode=opmode(x=X_M)), 1 << 2, 5),
    (dict(c=9, cec=1), dict(), dict(opmode=opmode(z=Z_C)), 1 << 3, 9),
    (dict(d=6, ced=1), dict(b=1), dict(opmode=opmode(x=X_M), inmode=3),
     1 << 4, 6),
    (dict(a=3, cead=1), dict(b=1), dict(opmode=opmode(x=X_M)), 1 << 5, 3),
    (dict(a=2, b=3, cem=1), dict(), dict(opmode=opmode(x=X_M)), 1 << 6, 6),
    (dict(c=11, cep=1), dict(), dict(opmode=opmode(z=Z_C)), 1 << 7, 11),
])
def test_bypassed_bank_still_loads(loaded, observed, modes, depth, expected):
    runner = SliceRunner(areg=0, breg=0, creg=0, dreg=0, adreg=0, mreg=0,
                         preg=0)
    runner.step(SliceInputs(cectrl=1, **modes))
    runner.step(SliceInputs(**modes, **loaded))
    assert runner.step(SliceInputs(**observed)).p == 0
    runner.attributes.config |= depth
    assert runner.step(SliceInputs(**observed)).p == expected


def test_rsta_clears_both_a_banks():
    runner = SliceRunner()
    west = SliceInputs.enabled(a=5, opmode=opmode(x=X_AB))
    runner.run([west] * 3)
    assert (runner.slice.a1, runner.slice.a2) == (5, 5)
    runner.step(SliceInputs(rsta=1, cea1=1, a=6))
    assert (runner.slice.a1, runner.slice.a2) == (0, 0)


def test_tile_reset_clears_every_bank():
    runner = SliceRunner()
    west = SliceInputs.enabled(a=1, b=2, c=3, d=4, opmode=opmode(x=X_M, z=Z_C))
    runner.run([west] * 6)
    banks = [getattr(runner.slice, bank) for bank in runner.slice.BANKS]
    assert all(banks)
    runner.step(west, tile_reset=1)
    banks = [getattr(runner.slice, bank) for bank in runner.slice.BANKS]
    assert banks == [0] * len(banks)


def test_reset_wins_over_enable():
    runner = SliceRunner()
    runner.run([SliceInputs.enabled(b=3)] * 2)
    runner.step(SliceInputs(ceb=1, rstb=1, b=4))
    assert runner.slice.b == 0


@pytest.mark.parametrize("fields, acout", [
    (dict(), 11), (dict(acout_sel=1), 10), (dict(areg=1), 12),
])
def test_a_cascade_select(fields, acout):
    runner = SliceRunner(**fields)
    for value in (10, 11):
        runner.step(SliceInputs.enabled(a=value))
    assert runner.step(SliceInputs(a=12)).acout == acout


def test_cascade_inputs_selected():
    runner = SliceRunner(a_input=1, b_input=1, areg=0, breg=0, preg=0)
    runner.step(SliceInputs.enabled(opmode=opmode(x=X_AB)))
    west = SliceInputs.enabled(a=1, b=1)
    outputs = runner.step(west, acin=0x2AAAAAAA, bcin=0x15555)
    assert outputs.p == 0x2AAAAAAA << 18 | 0x15555
    assert (outputs.bcout, outputs.acout) == (0x15555, 0x2AAAAAAA)


def test_p_feedback_without_preg_is_rejected():
    runner = SliceRunner(preg=0)
    runner.step(SliceInputs(cectrl=1, opmode=opmode(z=Z_P)))
    with pytest.raises(UnspecifiedOperation):
        runner.step(SliceInputs())


@pytest.mark.parametrize("alumode, expected", [
    (0b100, lambda z: 0),
    (0b101, lambda z: z),
    (0b110, lambda z: z),
    (0b111, lambda z: ~z & (1 << 48) - 1),
])
def test_logic_on_product_takes_x_as_zero(alumode, expected):
    # A product far from 0 and from Z, so that a model using M as X fails
    rng = random.Random(alumode)
    runner = SliceRunner()
    for _ in range(20):
        z = rng.getrandbits(48)
        west = SliceInputs.enabled(a=0x1234567, b=0x2ABCD, c=z, alumode=alumode,
                                   opmode=opmode(x=X_M, z=Z_C))
        outputs = runner.run([west] * 5)
        assert outputs[4].p == expected(z)
