#include "test.h"

  .text
  .globl main
main:
  li a0, 2
  li a1, 3
  add a2, a0, a1
  check a2, 6
  ret
