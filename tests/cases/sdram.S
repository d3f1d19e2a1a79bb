#include "test.h"

  .text
  .globl main
main:
  li s0, SDRAM_BASE + 0x1000

  // every width and lane through the core port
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

  // byte and halfword stores merge in one word
  sw x0, 8(s0)
  li a0, 0x11
  sb a0, 8(s0)
  li a0, 0x22
  sb a0, 9(s0)
  li a0, 0x4433
  sh a0, 10(s0)
  lw a2, 8(s0)
  sig a2
  check a2, 0x44332211
  li a0, 0x99
  sb a0, 11(s0)
  li a0, 0x5566
  sh a0, 8(s0)
  lw a2, 8(s0)
  check a2, 0x99335566

  // store then load of the same word, with and without a fence
  li a0, 0x1234abcd
  sw a0, 12(s0)
  lw a2, 12(s0)
  check a2, 0x1234abcd
  li a0, 0x0f0f0f0f
  sw a0, 12(s0)
  fence
  lw a2, 12(s0)
  check a2, 0x0f0f0f0f

  // one word in each bank, then the other half of each dword
  li s1, 0
  li a0, 0x10000
banks:
  slli t0, s1, 5
  add t0, s0, t0
  add t1, a0, s1
  sw t1, 256(t0)
  not t1, t1
  sw t1, 260(t0)
  addi s1, s1, 1
  li t0, 8
  blt s1, t0, banks
  li s1, 0
banks_read:
  slli t0, s1, 5
  add t0, s0, t0
  lw a2, 256(t0)
  sig a2
  lw a3, 260(t0)
  sig a3
  add a2, a2, a3
  check a2, -1
  addi s1, s1, 1
  li t0, 8
  blt s1, t0, banks_read

  // sequential words of one line, loads interleaved with scratchpad accesses
  li s1, 0
line_write:
  slli t0, s1, 2
  add t0, s0, t0
  addi t1, s1, 0x70
  sw t1, 512(t0)
  addi s1, s1, 1
  li t0, 8
  blt s1, t0, line_write
  fence
  la s2, local
  li s1, 0
  li a4, 0
line_read:
  slli t0, s1, 2
  add t0, s0, t0
  lw a2, 512(t0)
  sw a2, 0(s2)
  lw a3, 0(s2)
  add a4, a4, a3
  addi s1, s1, 1
  li t0, 8
  blt s1, t0, line_read
  sig a4
  check a4, 0x39c

  // ends of the sdram window
  li t0, SDRAM_BASE
  li a0, 0xa5a5a5a5
  sw a0, 0(t0)
  li t1, SDRAM_BASE + 0x3fffffc
  li a1, 0x5a5a5a5a
  sw a1, 0(t1)
  lw a2, 0(t0)
  lw a3, 0(t1)
  sig a2
  sig a3
  check a2, 0xa5a5a5a5
  check a3, 0x5a5a5a5a

  fence
  ret

  .data
  .balign 4
local:
  .word 0
