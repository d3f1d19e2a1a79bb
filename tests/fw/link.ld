OUTPUT_ARCH(riscv)
ENTRY(_reset)

MEMORY
{
  vector    (rx)  : ORIGIN = 0x0000, LENGTH = 0x40
  signature (rw)  : ORIGIN = 0x0040, LENGTH = 0x0fc0
  scratch   (rwx) : ORIGIN = 0x1000, LENGTH = 0x2c00
  stack     (rw)  : ORIGIN = 0x3c00, LENGTH = 0x0400
}

SECTIONS
{
  .init : { KEEP(*(.init)) } > vector
  .text : { *(.text .text.*) } > scratch
  .rodata : { *(.rodata .rodata.* .srodata .srodata.*) } > scratch
  .data : { *(.data .data.* .sdata .sdata.*) } > scratch
  .bss (NOLOAD) : { *(.bss .bss.* .sbss .sbss.* COMMON) } > scratch
  /DISCARD/ : { *(.comment .riscv.attributes .note .note.*) }
}
