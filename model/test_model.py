"""Self-tests of the reference model and of the generated cases.

Plain asserts, no test framework. --break swaps two entries of the model's
permutation before the tests run, which must make the run fail.
"""

import glob
import math
import os
import random
import struct
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "tests"))
import zdec_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def pattern(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def value_of(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def test_known_block():
    writer = model.BitWriter()
    writer.write(1, 1)
    writer.write(1023, 11)
    writer.write(0b011, 3)
    decoded = model.decode_block(writer.value, 15, minexp=7)
    assert decoded.kmin == 63
    assert not decoded.error
    assert decoded.values == [pattern(-2.0)] * 64

    decoded = model.decode_block(writer.value, 16, minexp=7)
    assert decoded.error and decoded.values == [pattern(-2.0)] * 64
    decoded = model.decode_block(writer.value, 14, minexp=7)
    assert decoded.error and decoded.stop == "group"


def test_round_trip():
    rng = random.Random(1)
    for minexp in (-4, -12, -30, -52):
        for _ in range(20):
            base = rng.uniform(-4.0, 4.0)
            values = [base + 0.1 * x - 0.05 * y * z + 1e-3 * rng.random()
                      for z in range(4) for y in range(4) for x in range(4)]
            bits, length = model.encode_block(values, minexp)
            assert model.block_length(bits, 0, minexp) == length
            decoded = model.decode_block(bits, length, minexp)
            assert not decoded.error
            worst = max(abs(value_of(got) - want)
                        for got, want in zip(decoded.values, values))
            assert worst <= 2.0 ** minexp, (minexp, worst)


def test_restore_against_ieee():
    rng = random.Random(2)
    specials = [0, 1, -1, (1 << 53) + 1, (1 << 53) + 3, (1 << 63) - 1,
                -(1 << 63), (1 << 62) + (1 << 9)]
    for _ in range(20000):
        width = rng.randrange(1, 65)
        specials.append(rng.getrandbits(width) - (1 << (width - 1)))
    for number, i in enumerate(specials):
        emax = rng.randrange(-1040, 1025) if number % 4 else rng.randrange(-1024, -940)
        product = float(i) * math.ldexp(1.0, emax - 62)
        assert model.restore(i, emax) == pattern(product), (i, emax)
    assert model.restore(-3, -1013) == model.SIGN_BIT
    assert model.restore(0, -1013) == 0
    assert model.restore(1 << 62, 1024) == model.POSITIVE_INFINITY


def test_lift_of_dc():
    for value in (1, -7, (1 << 62) + 5, -(1 << 63), (1 << 63) - 1):
        ints = model.inv_order([model.int2uint(value)] + [0] * 63)
        model.inv_xform(ints)
        assert ints == [value] * 64


def test_transform_pair():
    rng = random.Random(3)
    for _ in range(50):
        ints = [rng.randrange(-(1 << 40), 1 << 40) for _ in range(64)]
        forward = list(ints)
        model.fwd_xform(forward)
        back = model.inv_order(model.fwd_order(forward))
        model.inv_xform(back)
        assert max(abs(a - b) for a, b in zip(ints, back)) < 64


def test_budget():
    rng = random.Random(4)
    coefficients = [rng.getrandbits(64) for _ in range(64)]
    bits, length = model.encode_coefficients(0, coefficients, -60)
    assert not model.decode_block(bits, length, -60).error
    stops = set()
    for cut in range(13, length):
        decoded = model.decode_block(bits, cut, -60)
        assert decoded.error and decoded.used == cut
        stops.add(decoded.stop)
    assert stops == {"verbatim", "group", "run", "plane"}, stops
    longer = model.decode_block(bits, length + 5, -60)
    exact = model.decode_block(bits, length, -60)
    assert longer.error and longer.values == exact.values

    assert not model.decode_block(0, 1, 0).error
    assert model.decode_block(0, 3, 0).error
    short = model.decode_block(0b101, 5, 0)
    assert short.error and short.values == [0] * 64


def test_run_quirk():
    """Running out inside a zero run still marks the run's last coefficient."""
    writer = model.BitWriter()
    writer.write(1, 1)
    writer.write(1023, 11)
    writer.write(0b001, 3)
    decoded = model.decode_block(writer.value, 15, minexp=7)
    assert decoded.error and decoded.stop == "run"
    assert decoded.coefficients[2] == 1 << 63
    assert decoded.coefficients[:2] == [0, 0]


def chunk_items(blocks, first_index):
    return [("beat",) + beat for beat in model.chunk_beats(blocks, first_index)]


def test_engine_rules():
    blocks = [model.encode_block([float(v) for v in range(64)], -8)] * 10
    good = chunk_items(blocks, 100)

    engine = model.feed([("minexp", -8)] + good + good)
    assert [block.lane for block in engine.blocks] == [n % 8 for n in range(20)]
    assert engine.counter_values() == [2, 20, 20, 0, 0, 0, 0, 0]

    bad = list(good)
    bad[0] = ("beat", good[0][1] ^ 1, 0, 1)
    engine = model.feed([("minexp", -8), ("beat", 0, 1, 0)] + bad + good)
    assert engine.counter_values() == [1, 10, 10, 1, 0, 0, 0, len(good)]

    overlong = good[:-1] + [good[-1][:2] + (0, 0), ("beat", 5, 0, 0), ("beat", 6, 1, 0)]
    engine = model.feed([("minexp", -8)] + overlong + good)
    assert engine.counter_values() == [2, 20, 20, 0, 0, 1, 0, 2]

    _, offsets, total = model.pack_blocks(blocks)
    ends = offsets[1:] + [total]
    whole = sum(1 for end in ends if end <= model.BEAT_BITS)
    engine = model.feed([("minexp", -8)] + good[:3] + good)
    assert engine.counter_values() == [2, whole + 11, whole + 11, 0, 1, 0, 1, 0]
    flags = [block.error for block in engine.blocks[:whole + 1]]
    assert flags == [False] * whole + [True]

    engine = model.feed([("minexp", -8)] + good[:1] + good)
    assert engine.counter_values() == [1, 10, 10, 0, 1, 0, 0, 0]


def test_stop_meco():
    blocks = [model.encode_block([float(v) for v in range(64)], -8)] * 3
    good = chunk_items(blocks, 40)
    ready = model.STATUS_CORE_READY
    stopped = ready | model.STATUS_STOPPED

    # the base takes every beat and has no STOPPED
    items = [("minexp", -8)] + good + [("control", 1)] + good
    base = model.feed(items)
    assert base.counter_values() == [2, 6, 6, 0, 0, 0, 0, 0]
    assert base.status() == ready and not base.waiting

    # the chunk in progress goes to its end, the next header waits
    items = [("minexp", -8)] + good[:2] + [("control", 1)] + good[2:] + good
    engine = model.feed(items, revision="zdec_meco")
    assert engine.counter_values() == [1, 3, 3, 0, 0, 0, 0, 0]
    assert engine.status() == stopped and len(engine.waiting) == len(good)

    # a core reset clears the counters and keeps STOP
    engine.core_reset()
    assert engine.counter_values() == [0] * 8
    assert engine.status() == stopped and len(engine.waiting) == len(good)
    engine.write_control(0)
    assert engine.counter_values() == [1, 3, 3, 0, 0, 0, 0, 0]
    assert engine.status() == ready and not engine.waiting
    assert [block.lane for block in engine.blocks] == [0, 1, 2, 0, 1, 2]

    # an APB reset clears STOP, and the waiting chunk takes the reset MINEXP
    items = [("minexp", -8), ("control", 1)] + good + [("apb_reset",)]
    engine = model.feed(items, revision="zdec_meco")
    assert engine.status() == ready and not engine.waiting
    assert [d.minexp for d in engine.dispatches] == [model.MINEXP_RESET] * 3

    # stopped with no beat since the reset, but not after a beat without tlast
    engine = model.Engine(revision="zdec_meco")
    engine.write_control(1)
    assert engine.status() == stopped
    engine.write_control(0)
    engine.offer(5, 0, 0)
    engine.write_control(1)
    assert engine.status() == ready
    engine.offer(6, 1, 0)
    assert engine.status() == stopped
    assert engine.counter_values()[7] == 2

    # without register writes the two revisions agree
    items = [("minexp", -8)] + good + good[:3] + good
    assert model.run(items) == model.run(items, revision="zdec_meco")


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0] == "// generated by tests/gen_cases.py", path
    return [line for line in lines[1:] if line]


def items_of(lines):
    items = []
    for line in lines:
        assert len(line) == 130
        word = int(line, 16)
        kind = word >> 516
        if kind == 0:
            items.append(("beat", word & ((1 << 512) - 1), word >> 512 & 1,
                          word >> 513 & 1))
        elif kind == 1:
            items.append(("minexp", word & 0xFFF))
        elif kind == 2:
            items.append(("drain",))
        else:
            assert kind == 15 and line is lines[-1]
    return items


def test_cases_match_model():
    names = sorted(os.path.basename(path)[:-7]
                   for path in glob.glob(os.path.join(CASES, "*_in.hex")))
    assert len(names) == 9, names
    size = 0
    for name in names:
        prefix = os.path.join(CASES, name)
        items = items_of(read_hex(prefix + "_in.hex"))
        blocks, counters = model.run(items)

        lines = read_hex(prefix + "_out.hex")
        assert len(lines) == len(blocks) + 1
        assert int(lines[-1], 16) == 1 << 4159
        for line, block in zip(lines, blocks):
            assert len(line) == 1040
            word = int(line, 16)
            assert word >> 4096 & 0xFFFFFFFF == block.index
            assert word >> 4128 & 1 == block.error
            assert word >> 4129 & 7 == block.lane
            values = [word >> (64 * v) & model.MASK64 for v in range(64)]
            assert values == block.values, (name, block.index)

        lines = read_hex(prefix + "_counters.hex")
        assert [int(line, 16) for line in lines] == counters + [0xFFFFFFFF]
        for suffix in ("_in.hex", "_out.hex", "_counters.hex"):
            size += os.path.getsize(prefix + suffix)
    assert size < 20 << 20


def case_engine(name):
    import gen_cases
    return model.feed(getattr(gen_cases, name)().items)


def test_precision_case_catches_stale_planes():
    """Decoding without masking old planes must change lane 0's output."""
    engine = case_engine("review_precision")
    deposit = [[0] * 64 for _ in range(model.LANES)]
    caught = {lane: 0 for lane in range(model.LANES)}
    for dispatch in engine.dispatches:
        decoded = dispatch.decoded
        if decoded.stop != "done":
            continue
        lane = deposit[dispatch.lane]
        kept = (1 << decoded.kmin) - 1
        stale = [(old & kept) | new for old, new in zip(lane, decoded.coefficients)]
        ints = model.inv_order(stale)
        model.inv_xform(ints)
        if [model.restore(i, decoded.emax) for i in ints] != decoded.values:
            caught[dispatch.lane] += 1
        deposit[dispatch.lane] = stale
    assert caught[0] >= 5 and all(caught.values()), caught


def test_tolerance_case_needs_block_minexp():
    engine = case_engine("review_tolerance")
    changed = 0
    previous = None
    for dispatch in engine.dispatches:
        if previous is not None and dispatch.minexp != previous:
            wrong = model.decode_block(dispatch.bits, dispatch.length, previous)
            changed += wrong.values != dispatch.decoded.values or wrong.error
        if dispatch.lane == model.LANES - 1:
            previous = dispatch.minexp
    assert changed >= 4 * model.LANES


def test_lift_case_wraps():
    engine = case_engine("review_lift")
    wrapped = 0
    wrap = model.s64
    try:
        model.s64 = lambda value: value
        for dispatch in engine.dispatches:
            ints = model.inv_order(dispatch.decoded.coefficients)
            model.inv_xform(ints)
            wrapped += [wrap(i) for i in ints] != dispatch.decoded.ints
    finally:
        model.s64 = wrap
    assert wrapped >= 32, wrapped


def test_underflow_case_coverage():
    engine = case_engine("review_underflow")
    seen = set()
    for dispatch in engine.dispatches:
        decoded = dispatch.decoded
        for i, value in zip(decoded.ints, decoded.values):
            exponent = value >> 52 & 0x7FF
            if value == model.SIGN_BIT:
                seen.add("negative zero")
            if exponent == 0 and value & ((1 << 52) - 1):
                seen.add("subnormal")
            if exponent == 0x7FF:
                seen.add("infinity")
            shift = abs(i).bit_length() - 53
            if shift > 0 and abs(i) & ((1 << shift) - 1) == 1 << (shift - 1):
                seen.add("tie at 53 bits")
    assert seen == {"negative zero", "subnormal", "infinity", "tie at 53 bits"}, seen


def test_truncate_case():
    engine = case_engine("review_truncate")
    flagged = [d for d in engine.dispatches if d.decoded.error]
    assert len(flagged) == 2 and all(d.truncated for d in flagged)
    for dispatch in flagged:
        assert dispatch.decoded.coefficients.count(0) == 0
    after = engine.dispatches[engine.dispatches.index(flagged[-1]) + 1:]
    assert {d.lane for d in after} == set(range(model.LANES))


TESTS = [value for name, value in sorted(globals().items())
         if name.startswith("test_")]


def main():
    if "--break" in sys.argv[1:]:
        permutation = list(model.PERM_3)
        permutation[1], permutation[2] = permutation[2], permutation[1]
        model.PERM_3 = tuple(permutation)
        print("model broken on purpose: two permutation entries swapped")

    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"ok   {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
