#!/usr/bin/env python3

import argparse
import struct
import sys


def load_segments(path):
    with open(path, "rb") as f:
        elf = f.read()
    if elf[:4] != b"\x7fELF" or elf[4] != 1 or elf[5] != 1:
        sys.exit(f"elf2hex: {path} is not a little-endian ELF32 file")
    machine = struct.unpack_from("<H", elf, 18)[0]
    if machine != 243:
        sys.exit(f"elf2hex: {path} is not a RISC-V file")
    phoff, = struct.unpack_from("<I", elf, 28)
    phentsize, phnum = struct.unpack_from("<HH", elf, 42)
    segments = []
    for i in range(phnum):
        p_type, p_offset, _, p_paddr, p_filesz, _, _, _ = struct.unpack_from(
            "<8I", elf, phoff + i * phentsize)
        if p_type == 1 and p_filesz:
            segments.append((p_paddr, elf[p_offset:p_offset + p_filesz]))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("elf")
    parser.add_argument("hex")
    parser.add_argument("--size", type=lambda s: int(s, 0), default=16384)
    args = parser.parse_args()

    image = bytearray(args.size)
    for addr, data in load_segments(args.elf):
        if addr + len(data) > args.size:
            sys.exit(f"elf2hex: segment at {addr:#x} of {len(data)} bytes is outside the scratchpad")
        image[addr:addr + len(data)] = data

    with open(args.hex, "w") as f:
        for offset in range(0, args.size, 4):
            f.write("%08x\n" % struct.unpack_from("<I", image, offset))


if __name__ == "__main__":
    main()
