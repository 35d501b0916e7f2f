#!/usr/bin/env python3
"""Write rtl/flit_tables_pkg.sv, the constant XOR matrices of the flit generator."""

import argparse
import pathlib
import random

SEED_BITS = 31
NUMBER_BITS = 24
FLIT_BYTES = 256
FLIT_STEPS = 8 * FLIT_BYTES
CRC_FIRST_BYTE = 242
FEC_FIRST_BYTE = 250
CHECK_BITS = 8 * (FLIT_BYTES - CRC_FIRST_BYTE)
CHECK_INPUTS = 1 + SEED_BITS + SEED_BITS + NUMBER_BITS

CRC_POLY = 0x42F0E1EBA9EA3693
CRC_MASK = (1 << 64) - 1
GF_POLY = 0x11D
INTERLEAVE_LENGTHS = (86, 85, 85)


# PRBS31, x^31 + x^28 + 1

def lfsr_run(state, steps):
    bits = []
    for _ in range(steps):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & ((1 << SEED_BITS) - 1)
        bits.append(bit)
    return bits, state


# CRC-64/WE, bit serial, MSB first

def crc64(data):
    crc = CRC_MASK
    for value in data:
        for t in range(7, -1, -1):
            feedback = ((crc >> 63) ^ (value >> t)) & 1
            crc = (crc << 1) & CRC_MASK
            if feedback:
                crc ^= CRC_POLY
    return crc ^ CRC_MASK


# GF(2^8), x^8 + x^4 + x^3 + x^2 + 1

def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= GF_POLY
        b >>= 1
    return product


def gf_alpha(j):
    value = 1
    for _ in range(j):
        value = gf_mul(value, 2)
    return value


def gf_inverse(a):
    return next(x for x in range(1, 256) if gf_mul(a, x) == 1)


def fec_encode(flit):
    for k, length in enumerate(INTERLEAVE_LENGTHS):
        a = length - 2
        b = length - 1
        d0 = 0
        d1 = 0
        for j in range(a):
            d0 ^= flit[3 * j + k]
            d1 ^= gf_mul(flit[3 * j + k], gf_alpha(j))
        denominator = gf_alpha(a) ^ gf_alpha(b)
        check_b = gf_mul(d1 ^ gf_mul(d0, gf_alpha(a)), gf_inverse(denominator))
        flit[3 * a + k] = d0 ^ check_b
        flit[3 * b + k] = check_b


# Whole flit

def build_flit(number, seed, payload):
    bits, _ = lfsr_run(seed, FLIT_STEPS)
    flit = bytearray(FLIT_BYTES)
    if payload:
        for i in range(8, CRC_FIRST_BYTE):
            flit[i] = sum(bits[8 * i + t] << t for t in range(8))
    flit[0] = 1 if payload else 0
    flit[1:4] = number.to_bytes(3, "little")
    flit[4:8] = seed.to_bytes(4, "little")
    flit[CRC_FIRST_BYTE:FEC_FIRST_BYTE] = crc64(flit[:CRC_FIRST_BYTE]).to_bytes(8, "big")
    fec_encode(flit)
    return flit


def check_bits(number, seed, payload):
    """Bytes 242..255 as one integer, bit k = bus bit 144 + k of beat 7."""
    return int.from_bytes(build_flit(number, seed, payload)[CRC_FIRST_BYTE:], "little")


# Matrices

# The check bytes are affine in the flit's number, seed and type, because the
# payload is linear in the seed and both codes are linear. So we build whole
# flits from unit inputs and read each column off the difference.

def check_matrix():
    """Constant and one column per input of {payload, payload_seed, seed, number}, low bit first."""
    constant = check_bits(0, 0, False)
    columns = [check_bits(1 << i, 0, False) ^ constant for i in range(NUMBER_BITS)]
    columns += [check_bits(0, 1 << i, False) ^ constant for i in range(SEED_BITS)]
    payload_only = check_bits(0, 0, True) ^ constant
    columns += [check_bits(0, 1 << i, True) ^ check_bits(0, 1 << i, False) ^ payload_only
                for i in range(SEED_BITS)]
    columns.append(payload_only)
    return constant, columns


def advance_matrix(steps):
    return [lfsr_run(1 << i, steps)[1] for i in range(SEED_BITS)]


def rows_of(columns, row_count):
    rows = []
    for r in range(row_count):
        rows.append(sum(((column >> r) & 1) << c for c, column in enumerate(columns)))
    return rows


def apply(columns, vector):
    result = 0
    for c, column in enumerate(columns):
        if (vector >> c) & 1:
            result ^= column
    return result


def self_check(constant, columns, advance, advance_twice):
    generator = random.Random(1)
    for _ in range(16):
        number = generator.getrandbits(NUMBER_BITS)
        seed = generator.getrandbits(SEED_BITS)
        payload = generator.getrandbits(1)
        vector = number | seed << NUMBER_BITS | (seed if payload else 0) << (NUMBER_BITS + SEED_BITS)
        vector |= payload << (CHECK_INPUTS - 1)
        assert apply(columns, vector) ^ constant == check_bits(number, seed, payload)
        assert apply(advance, seed) == lfsr_run(seed, FLIT_STEPS)[1]
        assert apply(advance_twice, seed) == lfsr_run(seed, 2 * FLIT_STEPS)[1]


# Output

def hex_literal(width, value):
    return f"{width}'h{value:0{(width + 3) // 4}x}"


def table(name, width, rows):
    """Flat table, row r in bits [r * width +: width]."""
    lines = [f"  localparam logic [{len(rows) * width - 1}:0] {name} = {{"]
    for r in range(len(rows) - 1, -1, -1):
        separator = "," if r > 0 else ""
        lines.append(f"    {hex_literal(width, rows[r])}{separator}")
    lines.append("  };")
    return lines


def package_text(constant, columns, advance, advance_twice):
    lines = [
        "// Generated by scripts/gen_flit_tables.py; do not edit",
        "package flit_tables_pkg;",
        "",
        "  // Check bytes 242..255 of a flit, bit k on bus bit 144 + k of beat 7",
        f"  localparam int CHECK_BITS = {CHECK_BITS};",
        f"  localparam int CHECK_INPUTS = {CHECK_INPUTS};",
        f"  localparam logic [{CHECK_BITS - 1}:0] CHECK_CONSTANT = {hex_literal(CHECK_BITS, constant)};",
        "",
        "  // Tables are flat vectors with row r in bits [r * width +: width], because Icarus takes no array parameters.",
        "",
        "  // Row k: inputs {payload, payload ? seed : 0, seed, number} whose XOR flips check bit k",
    ]
    lines += table("CHECK_MATRIX", CHECK_INPUTS, rows_of(columns, CHECK_BITS))
    lines += ["", "  // Row i: seed bits whose XOR gives bit i of the seed 2048 steps later"]
    lines += table("FLIT_ADVANCE", SEED_BITS, rows_of(advance, SEED_BITS))
    lines += ["", "  // The same for 4096 steps"]
    lines += table("FLIT_ADVANCE_TWICE", SEED_BITS, rows_of(advance_twice, SEED_BITS))
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--output", type=pathlib.Path, default=root / "rtl" / "flit_tables_pkg.sv")
    arguments = parser.parse_args()

    assert crc64(b"123456789") == 0x62EC59E3F1A4F00A
    constant, columns = check_matrix()
    advance = advance_matrix(FLIT_STEPS)
    advance_twice = advance_matrix(2 * FLIT_STEPS)
    self_check(constant, columns, advance, advance_twice)
    arguments.output.write_text(package_text(constant, columns, advance, advance_twice))


if __name__ == "__main__":
    main()
