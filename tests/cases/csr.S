#include "test.h"

  .text
  .globl main
main:
  // mscratch through every csr instruction form
  li a0, 0x12345678
  csrw mscratch, a0
  csrr a2, mscratch
  sig a2
  check a2, 0x12345678
  li a1, 0xff00
  csrrs a2, mscratch, a1
  check a2, 0x12345678
  csrr a2, mscratch
  check a2, 0x1234ff78
  li a1, 0x1200000f
  csrrc a2, mscratch, a1
  csrr a2, mscratch
  check a2, 0x0034ff70
  csrrwi a2, mscratch, 0x15
  check a2, 0x0034ff70
  csrrsi a2, mscratch, 0x0a
  check a2, 0x15
  csrrci a2, mscratch, 0x03
  check a2, 0x1f
  csrr a2, mscratch
  sig a2
  check a2, 0x1c

  // rs1 = x0 and uimm = 0 leave the csr alone
  csrrs a2, mscratch, x0
  csrrc a2, mscratch, x0
  csrrsi a2, mscratch, 0
  csrrci a2, mscratch, 0
  csrr a2, mscratch
  check a2, 0x1c

  // csrrw with rd = x0, and rd = rs1
  li a0, 0xdeadbeef
  csrrw x0, mscratch, a0
  csrrw a0, mscratch, a0
  check a0, 0xdeadbeef

  // machine registers read back
  la a0, trap_entry
  csrr a2, mtvec
  sub a2, a2, a0
  sig a2
  check a2, 0
  li a0, 0x00001234
  csrw mepc, a0
  csrr a2, mepc
  sig a2
  check a2, 0x1234
  li a0, 0x8000000b
  csrw mcause, a0
  csrr a2, mcause
  sig a2
  check a2, 0x8000000b
  csrw mcause, x0
  csrw mepc, x0
  csrr a2, mhartid
  sig a2

  // interrupt enables, only the machine bits are kept
  li a0, 0x888
  csrw mie, a0
  csrr a2, mie
  sig a2
  check a2, 0x888
  csrw mie, x0
  csrr a2, mie
  check a2, 0

  // mstatus.mie and mpie, mpp reads machine mode
  csrr a2, mstatus
  li a1, 0x1888
  and a2, a2, a1
  sig a2
  check a2, 0x1800
  csrsi mstatus, 8
  csrr a2, mstatus
  and a2, a2, a1
  sig a2
  check a2, 0x1808
  csrci mstatus, 8
  li a0, 0x80
  csrs mstatus, a0
  csrr a2, mstatus
  and a2, a2, a1
  sig a2
  check a2, 0x1880
  csrc mstatus, a0

  // mret restores mie from mpie and sets mpie
  la a0, after_mret
  csrw mepc, a0
  li a0, 0x80
  csrs mstatus, a0
  mret
  li a2, 0xbad
  sig a2
after_mret:
  csrr a2, mstatus
  li a1, 0x88
  and a2, a2, a1
  sig a2
  check a2, 0x88
  csrci mstatus, 8

  csrr a2, mstatus
  andi a2, a2, 8
  check a2, 0
  csrw mepc, x0
  ret
