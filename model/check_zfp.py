"""Cross-check the reference model against the ZFP library (zfpy).

Each field is compressed by zfpy in fixed-accuracy mode. The stream without a
header is split into blocks by the model, every block is decoded by the model
and compared bit for bit with zfpy's decompression, and the model's encoder
must reproduce every block of zfpy's stream bit for bit.

Run with /usr/bin/python3 after `apt-get install -y python3-zfpy`.
--wrong-rounding converts ints to doubles with truncation instead of round to
nearest, which must make the check fail.
"""

import argparse
import os
import random
import sys

import numpy as np
import zfpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zdec_model as model


def smooth_field(shape, seed, noise, scale=1.0):
    rng = np.random.default_rng(seed)
    z, y, x = np.meshgrid(*(np.linspace(0.0, 1.0, n) for n in shape),
                          indexing="ij")
    field = (np.sin(6.0 * x + 1.0) * np.cos(4.0 * y - 0.5)
             + 0.5 * np.exp(-8.0 * ((x - 0.4) ** 2 + (z - 0.6) ** 2))
             + 0.3 * z * y)
    field += noise * rng.standard_normal(shape)
    return scale * field


def fields():
    """(name, array, tolerances) for every case."""
    cases = []
    cases.append(("smooth 16x16x16", smooth_field((16, 16, 16), 1, 1e-3),
                  [1e-1, 1e-3, 1e-6, 1e-10, 2.0 ** -60, 0.0]))
    cases.append(("smooth 8x12x20", smooth_field((8, 12, 20), 2, 1e-6),
                  [1e-2, 1e-5, 1e-8, 1e-13]))
    cases.append(("noisy 12x8x16", smooth_field((12, 8, 16), 3, 0.3),
                  [1e-2, 1e-9, 0.0]))

    large = smooth_field((8, 8, 8), 4, 1e-2)
    large[4:, 4:, 4:] *= 1.9
    large = np.clip(large, -1.99, 1.99) * 0.9e308
    cases.append(("near overflow 8x8x8", large, [1e300, 1e290, 0.0]))

    rng = np.random.default_rng(9)
    top = 1.79e308 * rng.uniform(0.9, 1.0, size=(8, 8, 8))
    top *= rng.choice([-1.0, 1.0], size=top.shape)
    cases.append(("overflowing 8x8x8", top, [1e308, 1e307]))

    exponents = rng.integers(-1074, -962, size=(8, 8, 8))
    small = np.ldexp(rng.uniform(0.5, 1.0, size=(8, 8, 8)), exponents)
    small *= rng.choice([-1.0, 1.0], size=small.shape)
    small[::4, ::4, ::4] = np.ldexp(0.7, -961)
    cases.append(("subnormal outputs 8x8x8", small, [0.0, 1e-310]))

    rng = np.random.default_rng(5)
    exponents = rng.integers(-1074, -940, size=(8, 8, 12))
    tiny = np.ldexp(rng.uniform(0.5, 1.0, size=(8, 8, 12)), exponents)
    tiny *= rng.choice([-1.0, 1.0], size=tiny.shape)
    tiny[:4, :4, :4] = 5e-324
    tiny[4:, :4, 4:8] = -np.ldexp(1.0, -1022)
    cases.append(("near subnormal 8x8x12", tiny, [0.0, 1e-310, 1e-300]))

    zeros = smooth_field((8, 8, 8), 6, 1e-4)
    zeros[:4, 4:, :4] = 0.0
    zeros[4:, :4, 4:] = 1e-9
    cases.append(("zero block 8x8x8", zeros, [1e-4, 1e-12]))

    rng = np.random.default_rng(8)
    for number in range(24):
        shape = tuple(4 * int(n) for n in rng.integers(1, 6, size=3))
        noise = 10.0 ** rng.uniform(-9, 0)
        scale = 10.0 ** rng.uniform(-30, 30)
        array = smooth_field(shape, 100 + number, noise, scale)
        tolerances = [scale * 10.0 ** rng.uniform(-16, 0) for _ in range(3)]
        name = "sweep " + "x".join(str(n) for n in shape)
        cases.append((name, array, tolerances))
    return cases


def blocks_of(array):
    """Blocks in stream order (x fastest), each 64 values x + 4y + 16z."""
    nz, ny, nx = array.shape
    for bz in range(0, nz, 4):
        for by in range(0, ny, 4):
            for bx in range(0, nx, 4):
                yield array[bz:bz + 4, by:by + 4, bx:bx + 4].reshape(64)


def bit_patterns(values):
    return [int(v) for v in np.ascontiguousarray(values).view(np.uint64)]


def tally(coverage, decoded):
    """Count the rare restore cases that a block exercised."""
    if decoded.stop == "zero":
        coverage["zero blocks"] += 1
        return
    for i, value in zip(decoded.ints, decoded.values):
        dropped = abs(i).bit_length() - 53
        if dropped > 0 and abs(i) & ((1 << dropped) - 1):
            coverage["ints rounded to 53 bits"] += 1
        if value == model.SIGN_BIT:
            coverage["negative zeros"] += 1
        exponent = (value >> 52) & 0x7FF
        if exponent == 0 and value & ((1 << 52) - 1):
            coverage["subnormal outputs"] += 1
        if exponent == 0x7FF:
            coverage["infinities"] += 1


def check(array, tolerance, rounding, coverage):
    """Returns (blocks, decoder mismatches, encoder mismatches, stream bits)."""
    array = np.ascontiguousarray(array, dtype=np.float64)
    stream_bytes = zfpy.compress_numpy(array, tolerance=tolerance,
                                       write_header=False)
    expected = zfpy.decompress_numpy(
        zfpy.compress_numpy(array, tolerance=tolerance))
    stream = int.from_bytes(stream_bytes, "little")
    minexp = model.minexp_for_tolerance(tolerance)

    offset = 0
    blocks = 0
    decoder_mismatches = 0
    encoder_mismatches = 0
    for source, reference in zip(blocks_of(array), blocks_of(expected)):
        length = model.block_length(stream, offset, minexp)
        bits = (stream >> offset) & ((1 << length) - 1)
        offset += length
        blocks += 1

        decoded = model.decode_block(bits, length, minexp, rounding=rounding)
        tally(coverage, decoded)
        if decoded.error or decoded.values != bit_patterns(reference):
            decoder_mismatches += 1

        encoded = model.encode_block([float(v) for v in source], minexp)
        if encoded != (bits, length):
            encoder_mismatches += 1

    if -(-offset // 8) > len(stream_bytes) or stream >> offset:
        print(f"  stream has {len(stream_bytes) * 8} bits, blocks end at {offset}")
        decoder_mismatches += 1
    return blocks, decoder_mismatches, encoder_mismatches, offset


def check_rate(array, rate, rounding, stops):
    """Fixed-rate stream: every block has the same budget, which often runs out.

    Values must match the library. The error flag is not compared, because a
    fixed-rate block is padded to its length and so has bits left or runs
    out by design.
    """
    array = np.ascontiguousarray(array, dtype=np.float64)
    stream_bytes = zfpy.compress_numpy(array, rate=rate, write_header=False)
    expected = zfpy.decompress_numpy(zfpy.compress_numpy(array, rate=rate))
    stream = int.from_bytes(stream_bytes, "little")
    length = int(64 * rate)

    offset = 0
    blocks = 0
    decoder_mismatches = 0
    encoder_mismatches = 0
    for source, reference in zip(blocks_of(array), blocks_of(expected)):
        bits = (stream >> offset) & ((1 << length) - 1)
        offset += length
        blocks += 1

        decoded = model.decode_block(bits, length, model.MINEXP_RESET,
                                     rounding=rounding)
        stops[decoded.stop] = stops.get(decoded.stop, 0) + 1
        if decoded.values != bit_patterns(reference):
            decoder_mismatches += 1

        encoded = model.encode_block([float(v) for v in source],
                                     model.MINEXP_RESET, length)
        if encoded != (bits, length):
            encoder_mismatches += 1

    if stream >> offset:
        decoder_mismatches += 1
    return blocks, decoder_mismatches, encoder_mismatches


def check_restore(count, rounding):
    """Model restore against IEEE multiplication on this machine's FPU."""
    rng = random.Random(7)
    mismatches = 0
    for _ in range(count):
        width = rng.randrange(1, 65)
        i = rng.getrandbits(width) - (1 << (width - 1))
        emax = rng.randrange(-1040, 1025)
        scale = np.ldexp(1.0, emax - 62) if emax - 62 >= -1074 else 0.0
        with np.errstate(over="ignore"):
            product = np.float64(scale) * np.float64(i)
        if model.restore(i, emax, rounding) != bit_patterns(np.array([product]))[0]:
            mismatches += 1
    return count, mismatches


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--wrong-rounding", action="store_true",
                        help="demonstrate a failure: truncate ints to doubles")
    arguments = parser.parse_args()
    rounding = "toward_zero" if arguments.wrong_rounding else "nearest"

    total_blocks = 0
    total_decoder = 0
    total_encoder = 0
    coverage = dict.fromkeys(("zero blocks", "ints rounded to 53 bits",
                              "negative zeros", "subnormal outputs",
                              "infinities"), 0)
    for name, array, tolerances in fields():
        for tolerance in tolerances:
            blocks, decoder, encoder, bits = check(array, tolerance, rounding,
                                                  coverage)
            total_blocks += blocks
            total_decoder += decoder
            total_encoder += encoder
            print(f"{name:24s} tolerance {tolerance:<10.3g} {blocks:4d} blocks "
                  f"{bits / (64 * blocks):6.2f} bits/value "
                  f"decoder {decoder} encoder {encoder} mismatches")

    stops = {}
    for name, array, _ in fields()[:4]:
        for rate in (1, 2, 2.5, 4, 7, 16):
            blocks, decoder, encoder = check_rate(array, rate, rounding, stops)
            total_blocks += blocks
            total_decoder += decoder
            total_encoder += encoder
            print(f"{name:24s} rate {rate:<15g} {blocks:4d} blocks "
                  f"decoder {decoder} encoder {encoder} mismatches")
    print("fixed-rate budget ends: " + ", ".join(
        f"{key} {value}" for key, value in sorted(stops.items())))

    print("covered: " + ", ".join(f"{key} {value}" for key, value in coverage.items()))
    restores, restore_mismatches = check_restore(20000, rounding)
    print(f"restore against IEEE multiply: {restores} values, "
          f"{restore_mismatches} mismatches")

    mismatches = total_decoder + total_encoder + restore_mismatches
    print(f"zfp cross-check: {total_blocks} blocks, {mismatches} mismatches "
          f"(decoder {total_decoder}, encoder {total_encoder})")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
