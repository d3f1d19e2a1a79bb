#include "test.h"

  .text
  .globl main
main:
  la s0, buffer

  // word stores then every load at every alignment
  li a0, 0x8899aabb
  sw a0, 0(s0)
  li a0, 0x71f20384
  sw a0, 4(s0)
  li s1, 0
load_all:
  add t0, s0, s1
  lb a2, 0(t0)
  sig a2
  lbu a2, 0(t0)
  sig a2
  andi t1, s1, 1
  bnez t1, 1f
  lh a2, 0(t0)
  sig a2
  lhu a2, 0(t0)
  sig a2
  andi t1, s1, 3
  bnez t1, 1f
  lw a2, 0(t0)
  sig a2
1:
  addi s1, s1, 1
  li t0, 8
  blt s1, t0, load_all

  // byte stores at each lane
  sw x0, 8(s0)
  li a0, 0x11
  sb a0, 8(s0)
  li a0, 0x1a2
  sb a0, 9(s0)
  li a0, 0x33
  sb a0, 10(s0)
  li a0, -1
  sb a0, 11(s0)
  lw a2, 8(s0)
  sig a2
  check a2, 0xff33a211

  // halfword stores at both halves
  sw x0, 12(s0)
  li a0, 0x12345678
  sh a0, 12(s0)
  lw a2, 12(s0)
  sig a2
  check a2, 0x5678
  li a0, 0xfedc
  sh a0, 14(s0)
  lw a2, 12(s0)
  sig a2
  check a2, 0xfedc5678

  // sign and zero extension
  lh a2, 14(s0)
  check a2, 0xfffffedc
  lhu a2, 14(s0)
  check a2, 0xfedc
  lb a2, 11(s0)
  check a2, -1
  lbu a2, 11(s0)
  check a2, 0xff

  // store then load of the same bytes back to back
  li a0, 0xcafe0001
  sw a0, 16(s0)
  lw a2, 16(s0)
  sb a2, 20(s0)
  lbu a3, 20(s0)
  sig a2
  sig a3
  check a3, 1

  // load-use chain through memory
  la t0, pointer
  lw t1, 0(t0)
  lw t2, 0(t1)
  sig t2
  check t2, 0x600dd00d

  // bytes walked across a word boundary
  li s1, 0
  li a0, 0x40
walk:
  add t0, s0, s1
  sb a0, 24(t0)
  addi a0, a0, 1
  addi s1, s1, 1
  li t0, 8
  blt s1, t0, walk
  lw a2, 24(s0)
  sig a2
  check a2, 0x43424140
  lw a2, 28(s0)
  sig a2
  check a2, 0x47464544
  lhu a2, 26(s0)
  check a2, 0x4342

  // negative offsets and highest scratchpad word
  addi t0, s0, 32
  lw a2, -32(t0)
  check a2, 0x8899aabb
  li t0, 0x3ffc
  li a0, 0x5ca1ab1e
  lw a3, 0(t0)
  sw a0, 0(t0)
  lw a2, 0(t0)
  sw a3, 0(t0)
  check a2, 0x5ca1ab1e

  // copy the buffer into the signature
  li s1, 0
copy:
  add t0, s0, s1
  lw a2, 0(t0)
  sig a2
  addi s1, s1, 4
  li t0, 32
  blt s1, t0, copy
  ret

  .data
  .balign 4
pointer:
  .word target
target:
  .word 0x600dd00d
buffer:
  .space 64
