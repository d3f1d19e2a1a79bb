#include "test.h"

  .text
  .globl main
main:
  la s0, operands
  li s1, 0

  // register-register ops over every operand pair
outer:
  slli t0, s1, 2
  add t0, s0, t0
  lw a0, 0(t0)
  li s2, 0
inner:
  slli t0, s2, 2
  add t0, s0, t0
  lw a1, 0(t0)
  add a2, a0, a1
  sig a2
  sub a2, a0, a1
  sig a2
  sll a2, a0, a1
  sig a2
  slt a2, a0, a1
  sig a2
  sltu a2, a0, a1
  sig a2
  xor a2, a0, a1
  sig a2
  srl a2, a0, a1
  sig a2
  sra a2, a0, a1
  sig a2
  or a2, a0, a1
  sig a2
  and a2, a0, a1
  sig a2
  addi s2, s2, 1
  li t0, 6
  blt s2, t0, inner
  addi s1, s1, 1
  blt s1, t0, outer

  // immediates
  li s1, 0
immediates:
  slli t0, s1, 2
  add t0, s0, t0
  lw a0, 0(t0)
  addi a2, a0, -2048
  sig a2
  addi a2, a0, 2047
  sig a2
  slti a2, a0, -1
  sig a2
  slti a2, a0, 1
  sig a2
  sltiu a2, a0, -1
  sig a2
  sltiu a2, a0, 5
  sig a2
  xori a2, a0, -1
  sig a2
  xori a2, a0, 0x555
  sig a2
  ori a2, a0, -0x700
  sig a2
  andi a2, a0, 0x7f0
  sig a2
  slli a2, a0, 1
  sig a2
  slli a2, a0, 31
  sig a2
  srli a2, a0, 4
  sig a2
  srli a2, a0, 31
  sig a2
  srai a2, a0, 4
  sig a2
  srai a2, a0, 31
  sig a2
  addi s1, s1, 1
  li t0, 6
  blt s1, t0, immediates

  // upper immediates
  lui a2, 0xfffff
  sig a2
  lui a2, 0x80000
  sig a2
  auipc a2, 0
  la a3, main
  sub a2, a2, a3
  sig a2
  auipc a2, 0x12345
  sig a2

  // back-to-back dependencies
  li a0, 1
  add a0, a0, a0
  add a0, a0, a0
  slli a0, a0, 3
  sub a0, x0, a0
  srai a0, a0, 1
  sig a0
  check a0, -16

  // writes to x0 are dropped
  addi x0, x0, 5
  lui x0, 0x12345
  sig x0
  check x0, 0

  // known results
  li a0, 0x7fffffff
  addi a1, a0, 1
  check a1, 0x80000000
  li a0, 0x80000000
  srai a1, a0, 31
  check a1, -1
  srli a1, a0, 31
  check a1, 1
  li a0, 1
  li a1, -1
  sltu a2, a0, a1
  check a2, 1
  slt a2, a0, a1
  check a2, 0
  li a0, 0x12345678
  li a1, 36
  sll a2, a0, a1
  check a2, 0x23456780
  sra a2, a1, a1
  check a2, 2
  li a0, -5
  sltiu a2, a0, -4
  check a2, 1
  ret

  .data
  .balign 4
operands:
  .word 0, 1, -1, 0x7fffffff, 0x80000000, 0x12345678
