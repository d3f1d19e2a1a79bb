#include "test.h"

  .text
  .globl main
main:
  la s0, operands
  li s1, 0

  // every operation over every operand pair
outer:
  slli t0, s1, 2
  add t0, s0, t0
  lw a0, 0(t0)
  li s2, 0
inner:
  slli t0, s2, 2
  add t0, s0, t0
  lw a1, 0(t0)
  mul a2, a0, a1
  sig a2
  mulh a2, a0, a1
  sig a2
  mulhsu a2, a0, a1
  sig a2
  mulhu a2, a0, a1
  sig a2
  div a2, a0, a1
  sig a2
  divu a2, a0, a1
  sig a2
  rem a2, a0, a1
  sig a2
  remu a2, a0, a1
  sig a2
  addi s2, s2, 1
  li t0, 8
  blt s2, t0, inner
  addi s1, s1, 1
  blt s1, t0, outer

  // multiply corner cases
  li a0, 0x80000000
  li a1, -1
  mul a2, a0, a1
  check a2, 0x80000000
  mulh a2, a0, a0
  check a2, 0x40000000
  mulh a2, a1, a1
  check a2, 0
  mulhu a2, a1, a1
  check a2, 0xfffffffe
  mulhsu a2, a1, a1
  check a2, 0xffffffff
  mulhsu a2, a0, a1
  check a2, 0x80000000
  mulhsu a2, a1, a0
  check a2, 0xffffffff
  li a3, 0x12345678
  li a4, 0x9abcdef0
  mul a2, a3, a4
  check a2, 0x242d2080
  mulhu a2, a3, a4
  check a2, 0x0b00ea4e
  mulh a2, a3, a4
  check a2, 0xf8cc93d6

  // divide by zero
  li a3, 1234
  div a2, a3, x0
  check a2, -1
  divu a2, a3, x0
  check a2, 0xffffffff
  rem a2, a3, x0
  check a2, 1234
  remu a2, a3, x0
  check a2, 1234
  div a2, a0, x0
  check a2, -1
  rem a2, a0, x0
  check a2, 0x80000000

  // signed overflow
  div a2, a0, a1
  check a2, 0x80000000
  rem a2, a0, a1
  check a2, 0
  divu a2, a0, a1
  check a2, 0
  remu a2, a0, a1
  check a2, 0x80000000

  // signs of quotient and remainder
  li a3, -7
  li a4, 2
  div a2, a3, a4
  check a2, -3
  rem a2, a3, a4
  check a2, -1
  divu a2, a3, a4
  check a2, 0x7ffffffc
  remu a2, a3, a4
  check a2, 1
  li a3, 7
  li a4, -2
  div a2, a3, a4
  check a2, -3
  rem a2, a3, a4
  check a2, 1

  // results used at once and written to x0
  li a3, 100
  li a4, 7
  div a2, a3, a4
  mul a2, a2, a4
  rem a5, a3, a4
  add a2, a2, a5
  check a2, 100
  mul x0, a3, a4
  div x0, a3, a4
  sig x0
  check x0, 0

  // operand register overwritten by the result
  li a3, 1000
  li a4, 3
  divu a3, a3, a4
  check a3, 333
  mul a4, a4, a4
  check a4, 9
  ret

  .data
  .balign 4
operands:
  .word 0, 1, -1, 2, 0x80000000, 0x7fffffff, 0x12345678, 0xfffffff9
