#include "test.h"

  .text
  .globl main
main:
  // counters move forward; only the comparisons are kept
  csrr a0, mcycle
  csrr a1, minstret
  nop
  nop
  nop
  nop
  csrr a2, mcycle
  csrr a3, minstret
  sltu a4, a0, a2
  sig a4
  check a4, 1
  sub a5, a3, a1
  sltiu a4, a5, 5
  xori a4, a4, 1
  sig a4
  check a4, 1
  csrr a0, mcycleh
  csrr a0, minstreth
  li a0, 0
  li a1, 0
  li a2, 0
  li a3, 0
  li a5, 0
  ret
