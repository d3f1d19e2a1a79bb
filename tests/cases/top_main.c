#include "top_common.h"

#define WORST_LINES 32

static uint32_t pattern(uint32_t hart, uint32_t index) {
  return (hart << 28) ^ (index * 0x9e3779b1u) ^ 0x5a5a0000u;
}

static void lock(uint32_t n) {
  while (SEMAPHORE(n) == 0) {
  }
}

static void unlock(uint32_t n) { SEMAPHORE(n) = 0; }

// polls the host command word slowly, so that six cores leave the register bus to the host
static void host_hold(uint32_t bit) {
  while (MAILBOX(6) & bit) {
    uint32_t start = cycles();
    while (cycles() - start < 200) {
    }
  }
}

// counter in sdram under semaphore 0; generation g passes once every core has arrived
static void barrier(uint32_t cores, uint32_t generation) {
  lock(0);
  SD32(BARRIER_ADDR) = SD32(BARRIER_ADDR) + 1;
  fence();
  unlock(0);
  while (SD32(BARRIER_ADDR) < cores * generation) {
  }
}

// whole lines written first, then every word of every line read and the line's first
// word rewritten, so each fill evicts a dirty line once the six regions share the sets
static uint32_t worst(uint32_t hart, uint32_t passes, int measured) {
  uint32_t base = WORST_BASE + hart * WAY_STRIDE;
  uint32_t total = 0;
  uint32_t start = 0;

  for (uint32_t line = 0; line < WORST_LINES; line++)
    for (uint32_t word = 0; word < 8; word++)
      SD32(base + 32 * line + 4 * word) = pattern(hart, 8 * line + word);

  for (uint32_t pass = 0; pass < passes; pass++) {
    if (measured && pass == 1) start = cycles();
    for (uint32_t line = 0; line < WORST_LINES; line++) {
      uint32_t at = base + 32 * line;
      uint32_t sum = SD32(at) + SD32(at + 4) + SD32(at + 8) + SD32(at + 12) + SD32(at + 16) +
                     SD32(at + 20) + SD32(at + 24) + SD32(at + 28);
      SD32(at) = sum + pass;
      total += sum;
    }
  }
  if (measured && passes > 1) {
    REG32(TAIL_CYCLES) = cycles() - start;
    REG32(TAIL_WORDS) = (passes - 1) * WORST_LINES * 8;
  }
  return total;
}

// Groups of four lines: every word loaded, word 1 stored over word 0 so that the line is
// dirty, word 7 summed. Beside its loads the loop spends two cycles per line and
// three per group, within the seven per line that a read slot per frame leaves a core.
__asm__(".globl stream_groups\n"
        "stream_groups:\n"
        "  li a3, 0\n"
        "1:\n"
        "  lw t0, 0(a0)\n  lw t1, 4(a0)\n  lw t2, 8(a0)\n  lw t3, 12(a0)\n"
        "  lw t4, 16(a0)\n  lw t5, 20(a0)\n  lw t6, 24(a0)\n  lw a4, 28(a0)\n"
        "  sw t1, 0(a0)\n  add a3, a3, a4\n"
        "  lw t0, 32(a0)\n  lw t1, 36(a0)\n  lw t2, 40(a0)\n  lw t3, 44(a0)\n"
        "  lw t4, 48(a0)\n  lw t5, 52(a0)\n  lw t6, 56(a0)\n  lw a4, 60(a0)\n"
        "  sw t1, 32(a0)\n  add a3, a3, a4\n"
        "  lw t0, 64(a0)\n  lw t1, 68(a0)\n  lw t2, 72(a0)\n  lw t3, 76(a0)\n"
        "  lw t4, 80(a0)\n  lw t5, 84(a0)\n  lw t6, 88(a0)\n  lw a4, 92(a0)\n"
        "  sw t1, 64(a0)\n  add a3, a3, a4\n"
        "  lw t0, 96(a0)\n  lw t1, 100(a0)\n  lw t2, 104(a0)\n  lw t3, 108(a0)\n"
        "  lw t4, 112(a0)\n  lw t5, 116(a0)\n  lw t6, 120(a0)\n  lw a4, 124(a0)\n"
        "  sw t1, 96(a0)\n  add a3, a3, a4\n"
        "  add a0, a0, a2\n  addi a1, a1, -1\n  bnez a1, 1b\n"
        "  mv a0, a3\n  ret\n");

uint32_t stream_groups(uint32_t at, uint32_t groups, uint32_t step);

// Shared sets: the six regions share eight sets of every bank, as in worst(). Own sets:
// each core streams eight lines of one set per bank, so each fill evicts a dirty line of
// its own core and no other core's fill can evict a line before it is read.
static uint32_t stream(uint32_t hart, uint32_t passes, int own_sets) {
  uint32_t base = own_sets ? OWN_SETS_BASE + hart * 0x80 : WORST_BASE + hart * WAY_STRIDE;
  uint32_t step = own_sets ? WAY_STRIDE : 128;
  uint32_t total = 0;
  uint32_t start = 0;

  for (uint32_t group = 0; group < WORST_LINES / 4; group++)
    for (uint32_t word = 0; word < 32; word++)
      SD32(base + step * group + 4 * word) = pattern(hart, 32 * group + word);

  for (uint32_t pass = 0; pass < passes; pass++) {
    if (pass == 1) start = cycles();
    total += stream_groups(SDRAM_BASE + base, WORST_LINES / 4, step);
  }
  if (passes > 1) {
    REG32(TAIL_CYCLES) = cycles() - start;
    REG32(TAIL_WORDS) = (passes - 1) * WORST_LINES * 8;
  }
  return total;
}

// Groups of four lines 128 bytes apart, so every line lies in one bank: every word loaded,
// word 1 stored over word 0 and word 7 summed, with the loop overhead of stream_groups.
__asm__(".globl stream_bank\n"
        "stream_bank:\n"
        "  li a3, 0\n"
        "1:\n"
        "  lw t0, 0(a0)\n  lw t1, 4(a0)\n  lw t2, 8(a0)\n  lw t3, 12(a0)\n"
        "  lw t4, 16(a0)\n  lw t5, 20(a0)\n  lw t6, 24(a0)\n  lw a4, 28(a0)\n"
        "  sw t1, 0(a0)\n  add a3, a3, a4\n"
        "  lw t0, 128(a0)\n  lw t1, 132(a0)\n  lw t2, 136(a0)\n  lw t3, 140(a0)\n"
        "  lw t4, 144(a0)\n  lw t5, 148(a0)\n  lw t6, 152(a0)\n  lw a4, 156(a0)\n"
        "  sw t1, 128(a0)\n  add a3, a3, a4\n"
        "  lw t0, 256(a0)\n  lw t1, 260(a0)\n  lw t2, 264(a0)\n  lw t3, 268(a0)\n"
        "  lw t4, 272(a0)\n  lw t5, 276(a0)\n  lw t6, 280(a0)\n  lw a4, 284(a0)\n"
        "  sw t1, 256(a0)\n  add a3, a3, a4\n"
        "  lw t0, 384(a0)\n  lw t1, 388(a0)\n  lw t2, 392(a0)\n  lw t3, 396(a0)\n"
        "  lw t4, 400(a0)\n  lw t5, 404(a0)\n  lw t6, 408(a0)\n  lw a4, 412(a0)\n"
        "  sw t1, 384(a0)\n  add a3, a3, a4\n"
        "  add a0, a0, a2\n  addi a1, a1, -1\n  bnez a1, 1b\n"
        "  mv a0, a3\n  ret\n");

uint32_t stream_bank(uint32_t at, uint32_t groups, uint32_t step);

// One bank: each core reads 32 sets of its own in that bank, one line a set per pass, and
// each pass takes the next of eight tags. Every set then holds four lines that the loop made
// dirty, so every load of a pass misses and every fill evicts a dirty line.
static uint32_t one_bank_base(uint32_t hart, uint32_t bank) {
  return ONE_BANK_BASE + hart * 0x1000 + 32 * bank;
}

// Eight unmeasured passes make every line dirty. Whole-line writes in their place left four
// passes in fifty that hit, so not every load of the phase missed.
static void one_bank_fill(uint32_t hart, uint32_t bank) {
  uint32_t base = SDRAM_BASE + one_bank_base(hart, bank);

  for (uint32_t tag = 0; tag < 8; tag++) stream_bank(base + tag * WAY_STRIDE, WORST_LINES / 4, 512);
  fence();
}

static uint32_t one_bank(uint32_t hart, uint32_t bank, uint32_t passes) {
  uint32_t base = SDRAM_BASE + one_bank_base(hart, bank);
  uint32_t total = 0;
  uint32_t start = 0;

  for (uint32_t pass = 0; pass < passes; pass++) {
    if (pass == 1) start = cycles();
    total += stream_bank(base + (pass & 7) * WAY_STRIDE, WORST_LINES / 4, 512);
  }
  if (passes > 1) {
    REG32(TAIL_CYCLES) = cycles() - start;
    REG32(TAIL_WORDS) = (passes - 1) * WORST_LINES * 8;
  }
  return total;
}

// Every exception the core raises, each returning past itself. a0 holds an SDRAM address,
// a1 a scratchpad address, a2 an unmapped address, a3 an unknown register and a4 the MAC
// window, zero on a core that has MAC buffers. The fetch fault resumes at the next label.
__asm__(".globl raise_exceptions\n"
        "raise_exceptions:\n"
        "  ecall\n"
        "  ebreak\n"
        "  csrr t0, 0x7c0\n"
        "  csrw mhartid, zero\n"
        "  lw t0, 2(a0)\n"
        "  lh t0, 1(a1)\n"
        "  sw t0, 2(a0)\n"
        "  sh t0, 3(a1)\n"
        "  lw t0, 0(a2)\n"
        "  sw t0, 0(a2)\n"
        "  lw t0, 0(a3)\n"
        "  sw t0, 0(a3)\n"
        "  beqz a4, 1f\n"
        "  lw t0, 0(a4)\n"
        "  sw t0, 4(a4)\n"
        "1:\n"
        "  la t1, 2f\n"
        "  sw t1, " TEXT(TRAP_RESUME) "(x0)\n"
        "  li t1, 0x40000000\n"
        "  jr t1\n"
        "2:\n"
        "  la t1, 3f\n"
        "  jalr zero, 2(t1)\n"
        "3:\n"
        "  ret\n");

void raise_exceptions(uint32_t sdram, uint32_t scratch, uint32_t unmapped, uint32_t unknown,
                      uint32_t mac_window);

// returns the marker when the load traps, because the handler skips it
__asm__(".globl load_or_marker\n"
        "load_or_marker:\n"
        "  li a1, 0xdeadbeef\n"
        "  lw a1, 0(a0)\n"
        "  mv a0, a1\n"
        "  ret\n");

uint32_t load_or_marker(uint32_t address);

static uint64_t mtime(void) {
  uint32_t high, low;
  do {
    high = REG32(TIMER_BASE + 4);
    low = REG32(TIMER_BASE);
  } while (high != REG32(TIMER_BASE + 4));
  return ((uint64_t)high << 32) | low;
}

// takes the interrupt that ended the wfi, enabled only until its handler has run
static void take_interrupt(signature_t *s, uint32_t pending_bit) {
  uint32_t irqs = REG32(SIG_IRQS);
  sig_check((CSR_READ(mip) >> pending_bit) & 1, 1);
  CSR_SET(mstatus, 8);
  for (uint32_t spin = 0; spin < 64 && REG32(SIG_IRQS) == irqs; spin++) {
  }
  CSR_CLEAR(mstatus, 8);
  CSR_WRITE(mie, 0);
  sig_put(s, REG32(SIG_IRQS) - irqs);
}

static void counters(signature_t *s) {
  uint32_t first, second, machine;
  sig_put(s, CSR_READ(mstatush));
  __asm__ volatile("csrr %0, instret\n csrr %1, instret\n csrr %2, minstret"
                   : "=r"(first), "=r"(second), "=r"(machine));
  sig_put(s, second - first);
  sig_put(s, machine - second);
  __asm__ volatile("csrr %0, cycle\n csrr %1, mcycle" : "=r"(first), "=r"(machine));
  sig_check(machine - first >= 1 && machine - first < 16, 1);
  sig_put(s, CSR_READ(cycleh) == CSR_READ(mcycleh));
  sig_put(s, CSR_READ(instreth) == CSR_READ(minstreth));
}

// mtimecmp is written high word first as all ones, so no early match can occur
static void timer_wake(signature_t *s, uint32_t hart) {
  volatile uint32_t *compare = (volatile uint32_t *)(TIMER_BASE + TIMER_MTIMECMP + 8 * hart);
  uint64_t due = mtime() + 400;
  CSR_WRITE(mie, 1u << 7);
  compare[1] = ~0u;
  compare[0] = (uint32_t)due;
  compare[1] = (uint32_t)(due >> 32);
  wfi();
  sig_check(mtime() >= due, 1);
  take_interrupt(s, 7);
}

static void software_wake(signature_t *s, uint32_t hart, uint32_t mask) {
  uint32_t next = hart;
  do next = (next + 1) % 6; while (!((mask >> next) & 1));
  CSR_WRITE(mie, 1u << 3);
  REG32(TIMER_BASE + TIMER_MSIP + 4 * next) = 1;
  wfi();
  take_interrupt(s, 3);
}

// a whole dword stored to an absent line and loaded while it sits in the write buffer
static void buffered_load(signature_t *s, uint32_t hart) {
  uint32_t line = BUFFERED_BASE + 0x20 * hart;
  SD32(line + 8) = pattern(hart, 900);
  SD32(line + 12) = pattern(hart, 901);
  fence();
  sig_put(s, SD32(line + 8));
  sig_put(s, SD32(line + 12));
}

// seven words of a line, drained to sdram without allocation, the last left as it was
static void ecc_lines(uint32_t hart) {
  for (uint32_t word = 0; word < 7; word++) {
    SD32(ECC_SINGLE_LINE + 4 * word) = pattern(hart, 700 + word);
    SD32(ECC_DOUBLE_LINE + 4 * word) = pattern(hart, 800 + word);
  }
  fence();
}

static uint32_t read_line(uint32_t line) {
  uint32_t sum = 0;
  fence();
  for (uint32_t word = 0; word < 8; word++) sum = sum * 31 + SD32(line + 4 * word);
  return sum;
}

static void pause_cycles(uint32_t count) {
  uint32_t start = cycles();
  while (cycles() - start < count) {
  }
}

// The host arms an error for the next data write of bank 0, which is the first dword of the
// install that the load of word 4 starts. The fence discards the held half, so the first
// pass looks the corrupted dword up once.
static void ecc_checks(signature_t *s) {
  uint32_t first, second;
  sig_put(s, SD32(ECC_SINGLE_LINE + 16));
  pause_cycles(400);
  first = read_line(ECC_SINGLE_LINE);
  pause_cycles(100);
  second = read_line(ECC_SINGLE_LINE);
  sig_put(s, first);
  sig_check(second, first);
  MAILBOX(0) = STATUS_ECC_SINGLE;

  host_hold(HOST_ECC_DOUBLE);
  sig_put(s, SD32(ECC_DOUBLE_LINE + 16));
  pause_cycles(400);
  fence();
  sig_put(s, load_or_marker(SDRAM_BASE + ECC_DOUBLE_LINE));
  first = 0;
  for (uint32_t word = 2; word < 8; word++) first = first * 31 + SD32(ECC_DOUBLE_LINE + 4 * word);
  sig_put(s, first);
  MAILBOX(0) = STATUS_ECC_DOUBLE;
}

// every word of a line loaded twice, and the loads that trap counted
static uint32_t faulting_loads(uint32_t line) {
  uint32_t traps = REG32(SIG_TRAPS);
  for (uint32_t pass = 0; pass < 2; pass++)
    for (uint32_t word = 0; word < 8; word++) load_or_marker(SDRAM_BASE + line + 4 * word);
  return REG32(SIG_TRAPS) - traps;
}

// One word store in every three instructions, so that the stores reach the bank about as far
// apart as the four clk_bank cycles after which the entry of a resident line closes.
__asm__(".globl rewrite_words\n"
        "rewrite_words:\n"
        "  lui t1, 0xa0a0a\n  addi t1, t1, 0\n  sw t1, 0(a0)\n"
        "  lui t1, 0xa0a0a\n  addi t1, t1, 1\n  sw t1, 4(a0)\n"
        "  lui t1, 0xa0a0a\n  addi t1, t1, 2\n  sw t1, 8(a0)\n"
        "  lui t1, 0xa0a0a\n  addi t1, t1, 3\n  sw t1, 12(a0)\n"
        "  lui t1, 0xa0a0a\n  addi t1, t1, 4\n  sw t1, 16(a0)\n"
        "  lui t1, 0xa0a0a\n  addi t1, t1, 5\n  sw t1, 20(a0)\n"
        "  lui t1, 0xa0a0a\n  addi t1, t1, 6\n  sw t1, 24(a0)\n"
        "  lui t1, 0xa0a0a\n  addi t1, t1, 7\n  sw t1, 28(a0)\n"
        "  ret\n");

void rewrite_words(uint32_t line);

// block of results: traps, the eight words of the word line, the first dword of the byte line
static void rewrite_word_loads(volatile uint32_t *block) {
  for (uint32_t word = 0; word < 8; word++)
    block[1 + word] = load_or_marker(SDRAM_BASE + REWRITE_WORD_LINE + 4 * word);
}

static void rewrite_byte_loads(volatile uint32_t *block) {
  for (uint32_t word = 0; word < 2; word++)
    block[9 + word] = load_or_marker(SDRAM_BASE + REWRITE_BYTE_LINE + 4 * word);
}

// both lines but their last word, drained to sdram without allocation
static void rewrite_lines(void) {
  for (uint32_t word = 0; word < 7; word++) {
    SD32(REWRITE_WORD_LINE + 4 * word) = pattern(0, 1000 + word);
    SD32(REWRITE_BYTE_LINE + 4 * word) = pattern(0, 1100 + word);
  }
  fence();
}

// The host arms the errors while the core waits behind the loads of the double-bit error line.
static void rewrite_checks(void) {
  volatile uint32_t *results = (volatile uint32_t *)REWRITE_RESULTS;
  volatile uint32_t *block;
  uint32_t traps;

  host_hold(HOST_REWRITE_ARM);

  // installs that write the damaged dwords, then every word loaded twice
  (void)SD32(REWRITE_WORD_LINE + 16);
  (void)SD32(REWRITE_BYTE_LINE + 16);
  pause_cycles(400);
  fence();
  results[REWRITE_FIRST_TRAP] = REG32(SIG_TRAPS);
  results[REWRITE_FAULTS] = faulting_loads(REWRITE_WORD_LINE);
  results[REWRITE_FAULTS + 1] = faulting_loads(REWRITE_BYTE_LINE);
  MAILBOX(0) = STATUS_REWRITE_FAULTED;
  host_hold(HOST_REWRITE_STORE);

  // every byte stored again, then loaded. Each byte store is fenced and followed by a pause
  // far longer than the close of an entry, so every byte drains in an entry of its own.
  block = results + REWRITE_AFTER_STORES;
  traps = REG32(SIG_TRAPS);
  rewrite_words(SDRAM_BASE + REWRITE_WORD_LINE);
  fence();
  rewrite_word_loads(block);
  for (uint32_t byte = 0; byte < 8; byte++) {
    SD8(REWRITE_BYTE_LINE + byte) = REWRITE_BYTE + byte;
    fence();
    pause_cycles(32);
  }
  rewrite_byte_loads(block);
  block[0] = REG32(SIG_TRAPS) - traps;

  // the same loads 20 us later
  pause_cycles(1000);
  block = results + REWRITE_LATER;
  traps = REG32(SIG_TRAPS);
  rewrite_word_loads(block);
  rewrite_byte_loads(block);
  block[0] = REG32(SIG_TRAPS) - traps;
  MAILBOX(0) = STATUS_REWRITE_DONE;
}

// words from SIG_CHECKS: counters 0 to 4, interrupts 5 and 6, buffered load 7 and 8, and on
// core 0 the ECC loads 9 to 13
static void checks(uint32_t hart, uint32_t mask) {
  signature_t words = {(volatile uint32_t *)SIG_CHECKS, 0, 0};
  signature_t *s = &words;
  MAILBOX(hart) = STATUS_CHECKS | hart;
  host_hold(HOST_HOLD_CHECKS);
  counters(s);
  raise_exceptions(SDRAM_BASE + MISALIGNED_BASE + 0x100 * hart, 0x50, UNMAPPED_ADDR,
                   REGBUS_UNKNOWN, hart < 4 ? MAC_WINDOW : 0);
  timer_wake(s, hart);
  software_wake(s, hart, mask);
  buffered_load(s, hart);
  if (hart == 0) {
    ecc_lines(hart);
    rewrite_lines();
  }
  MAILBOX(hart) = STATUS_BUFFERED | hart;
  host_hold(HOST_ECC_SINGLE);
  if (hart == 0) {
    ecc_checks(s);
    rewrite_checks();
  } else {
    fence();
    MAILBOX(hart) = STATUS_CHECKS_DONE | hart;
  }
  host_hold(HOST_HOLD_CHECKS_END);
}

// Traffic for the domain resets after the run: four stores to a ring of 128 words, their
// sequence number in the scratchpad once the port has taken them, and a load that misses.
// Each word of the ring lies in a line of its own that no load brings in, so every store
// drains to SDRAM in a slot and the store queue stays full. The loads read SDRAM that
// nothing writes, so every one must return zero.
static void reset_traffic(uint32_t hart, uint32_t mode) {
  uint32_t stores = RESET_STORES + hart * 0x1000;
  uint32_t loads = RESET_LOADS + hart * 0x10000;
  uint32_t sequence = REG32(RESET_SEQUENCE);

  if (mode == MODE_FENCE) {
    fence();
    MAILBOX(hart) = STATUS_FENCED | hart;
    for (;;) {
    }
  }

  MAILBOX(hart) = STATUS_TRAFFIC | hart;
  for (;;) {
    for (uint32_t k = 0; k < 4; k++) {
      sequence++;
      SD32(stores + 32 * (sequence & 127)) = sequence;
    }
    REG32(RESET_SEQUENCE) = sequence;
    if (SD32(loads + 32 * ((sequence >> 2) & 2047)) != 0) REG32(RESET_ERRORS) += 1;
  }
}

// Each interrupt from the core's DIO line is counted in its mailbox, with the cause kept in
// the scratchpad, and the line's edge is cleared before the next wfi.
static void dio_interrupts(uint32_t hart) {
  uint32_t taken = 0;

  MAILBOX(hart) = STATUS_DIO | hart;
  for (;;) {
    uint32_t irqs = REG32(SIG_IRQS);
    CSR_WRITE(mie, 1u << 11);
    wfi();
    CSR_SET(mstatus, 8);
    while (REG32(SIG_IRQS) == irqs) {
    }
    CSR_CLEAR(mstatus, 8);

    uint32_t traps = REG32(SIG_TRAPS);
    REG32(DIO_CAUSE) = traps <= SIG_TRAP_MAX ? REG32(SIG_TRAP_LOG + 12 * (traps - 1)) : 0;
    REG32(DIO_BASE + DIO_EDGE) = 1u << (DIO_FIRST_LINE + hart);
    taken++;
    MAILBOX(hart) = STATUS_DIO | (taken << 8) | hart;
  }
}

// Loads from the scratchpad of core 5 while it is held in reset, each a register bus transfer
// that ends in a bus error. The loop installs a handler that only steps over the load, so that
// five cores keep the register bus as busy as they can.
__asm__(".globl late_read_loads\n"
        "late_read_loads:\n"
        "  la t0, 2f\n"
        "  csrw mtvec, t0\n"
        "  li s0, 0x11050000\n"
        "1:\n"
        "  lw t1, 0(s0)\n"
        "  j 1b\n"
        "  .balign 4\n"
        "2:\n"
        "  csrr s10, mepc\n"
        "  addi s10, s10, 4\n"
        "  csrw mepc, s10\n"
        "  mret\n");

void late_read_loads(void) __attribute__((noreturn));

static void late_reads(uint32_t hart) {
  MAILBOX(hart) = STATUS_LATE_READ | hart;
  late_read_loads();
}

// one read of every semaphore, each one taken released again
static void semaphore_sweep(uint32_t hart) {
  uint32_t seen = 0;

  for (uint32_t n = 0; n < SEMAPHORE_COUNT; n++)
    if (SEMAPHORE(n)) {
      seen |= 1u << n;
      unlock(n);
    }
  REG32(SEMAPHORE_SEEN) = seen;
  MAILBOX(hart) = STATUS_SWEPT | hart;
  for (;;) {
  }
}

#include "top_eth.h"

// the tail writes the same signature words on a first run and on a restart
static void tail_signature(signature_t *s) {
  s->data = (volatile uint32_t *)0x800;
  s->record = (volatile uint32_t *)SIG_RECORDS + 2 * 24;
  s->records = 24;
}

static void tail(signature_t *s, uint32_t hart, uint32_t config) {
  uint32_t measured = (config >> 8) & 0x3f;
  uint32_t under = (config >> 16) & 0x7f;

  if (measured == 0) measured = 3;
  if (under == 0) under = 3;
  if (config & CONFIG_TAIL_ONLY) under = 0;
  if (hart == 5) under *= 2;

  MAILBOX(hart) = STATUS_TAIL | hart;
  sig_put(s, worst(hart, measured, 1));
  fence();
  MAILBOX(hart) = STATUS_UNDER | hart;
  if (under) sig_put(s, worst(hart, under, 0));
  for (uint32_t line = 0; line < WORST_LINES; line += 4) sig_record(s, WORST_BASE + hart * WAY_STRIDE + 32 * line);
}

int main(void) {
  uint32_t hart = hart_id();
  uint32_t config = REG32(CONFIG_ADDR);
  uint32_t mask = (config & 0x3f) ? (config & 0x3f) : (1u << hart);
  uint32_t cores = 0;
  signature_t s;

  for (uint32_t c = 0; c < 6; c++) cores += (mask >> c) & 1;

  if (REG32(RESET_MODE) == MODE_DIO) dio_interrupts(hart);
  if (REG32(RESET_MODE) == MODE_LATE_READ) late_reads(hart);
  if (REG32(RESET_MODE) == MODE_SEMAPHORES) semaphore_sweep(hart);
  if (REG32(RESET_MODE) != 0) reset_traffic(hart, REG32(RESET_MODE));

  // a restart after a core reset keeps the first run's signature and redoes the tail
  tail_signature(&s);
  if (REG32(PROBE_ADDR) != 0) {
    tail(&s, hart, config);
    fence();
    MAILBOX(hart) = STATUS_DONE | hart;
    top_finish();
  }

  for (uint32_t a = SIG_FAILS; a < SIG_END; a += 4) REG32(a) = 0;
  s.data = (volatile uint32_t *)SIG_DATA;
  s.record = (volatile uint32_t *)SIG_RECORDS;
  s.records = 0;

  // worst-case phases, each held at both ends while the host clears and reads the monitors:
  // the summing loop on shared sets, the streaming loop on shared and on own sets, then
  // every core in bank 0 alone and in bank 3 alone
  uint32_t early = CONFIG_EARLY(config);
  uint32_t first = (config & CONFIG_ONE_BANK_ONLY) ? 3 : 0;
  uint32_t last = (config & CONFIG_ONE_BANK) ? 5 : 3;
  for (uint32_t phase = first; early && phase < last; phase++) {
    uint32_t bank = phase == 3 ? 0 : 3;
    uint32_t result;

    if (phase >= 3) one_bank_fill(hart, bank);
    MAILBOX(hart) = STATUS_EARLY | (phase << 8) | hart;
    host_hold(HOST_HOLD_EARLY);
    if (phase == 0) result = worst(hart, early, 1);
    else if (phase < 3) result = stream(hart, early, phase == 2);
    else result = one_bank(hart, bank, early);
    sig_put(&s, result);
    fence();
    MAILBOX(hart) = STATUS_EARLY_DONE | (phase << 8) | hart;
    host_hold(HOST_HOLD_AFTER);
  }

  if (config & CONFIG_CHECKS) checks(hart, mask);
  if (config & CONFIG_ETH) ethernet(hart);

  if (config & CONFIG_TAIL_ONLY) {
    tail_signature(&s);
    tail(&s, hart, config);
    fence();
    MAILBOX(hart) = STATUS_DONE | hart;
    top_finish();
  }

  // probe word for the first load after a core reset, in the sets the tail thrashes
  SD32(PROBE_BASE + hart * WAY_STRIDE) = 0xc0de0000u | hart;

  // whole-line writes, then hits on the allocated lines
  uint32_t own = PRIVATE_BASE + hart * 0x10000;
  for (uint32_t i = 0; i < 256; i++) SD32(own + 4 * i) = pattern(hart, i);
  uint32_t sum = 0;
  for (uint32_t i = 0; i < 256; i++) sum += SD32(own + 4 * i);
  sig_put(&s, sum);
  for (uint32_t round = 0; round < 2; round++)
    for (uint32_t i = 0; i < 256; i += 3) sum ^= SD32(own + 4 * i) + round;
  sig_put(&s, sum);
  sig_record(&s, own);
  sig_record(&s, own + 4 * 255);

  // a load right behind a store to the same word of an absent line
  uint32_t fresh = own + 0x8000;
  SD32(fresh + 12) = 0x12345678u ^ hart;
  uint32_t value = SD32(fresh + 12);
  sig_check(value, 0x12345678u ^ hart);
  sig_put(&s, value);
  SD8(fresh + 13) = 0xa0 + hart;
  SD16(fresh + 14) = 0xbeef;
  sig_put(&s, SD32(fresh + 12));
  sig_put(&s, SD32(fresh + 8));
  sig_record(&s, fresh + 12);

  // partial drains: one byte or half per absent line, read back after the drain
  uint32_t partial = PARTIAL_BASE + hart * 0x1000;
  for (uint32_t k = 0; k < 8; k++) {
    if (k & 1) SD16(partial + 0x40 * k + 2 * (k & 2)) = 0x1100 * (k + 1) + hart;
    else SD8(partial + 0x40 * k + (k & 3) + 4 * k) = 0x10 * k + hart;
  }
  fence();
  for (uint32_t k = 0; k < 8; k++) {
    sig_put(&s, SD32(partial + 0x40 * k) ^ SD32(partial + 0x40 * k + 4 * k) ^
                    SD32(partial + 0x40 * k + 28));
    if (k < 4) sig_record(&s, partial + 0x40 * k + 4 * k);
  }

  // seven lines of one set: every round misses and evicts a dirty line
  uint32_t set = EVICT_BASE + hart * 0x80;
  for (uint32_t round = 0; round < 3; round++)
    for (uint32_t way = 0; way < 7; way++) {
      uint32_t at = set + way * WAY_STRIDE + 4 * (round & 7);
      SD32(at) = SD32(at) + way + 1 + (hart << 8);
    }
  for (uint32_t way = 0; way < 7; way++) {
    sig_put(&s, SD32(set + way * WAY_STRIDE) + SD32(set + way * WAY_STRIDE + 4) +
                    SD32(set + way * WAY_STRIDE + 8));
    sig_record(&s, set + way * WAY_STRIDE + 4);
  }

  barrier(cores, 1);

  // same-line stores from every core: word h, and byte 24 + h, of each shared line
  for (uint32_t line = 0; line < 8; line++) {
    uint32_t at = SHARED_BASE + 32 * line;
    SD32(at + 4 * hart) = (hart << 24) | (line << 16) | 0x5100;
    SD8(at + 24 + hart) = 0x60 + 8 * hart + line;
  }
  fence();
  barrier(cores, 2);
  uint32_t mix = 0;
  for (uint32_t line = 0; line < 8; line++)
    for (uint32_t word = 0; word < 8; word++) mix = mix * 31 + SD32(SHARED_BASE + 32 * line + 4 * word);
  sig_put(&s, mix);
  for (uint32_t line = 0; line < 8; line++)
    for (uint32_t c = 0; c < 6; c++)
      if ((mask >> c) & 1) sig_check(SD32(SHARED_BASE + 32 * line + 4 * c), (c << 24) | (line << 16) | 0x5100);
  if (hart == 0) {
    sig_record(&s, SHARED_BASE + 24);
    sig_record(&s, SHARED_BASE + 28 + 32 * 7);
  }

  // counter under semaphore 1
  for (uint32_t k = 0; k < 8; k++) {
    lock(1);
    SD32(COUNTER_ADDR) = SD32(COUNTER_ADDR) + 1;
    fence();
    unlock(1);
  }
  barrier(cores, 3);
  value = SD32(COUNTER_ADDR);
  sig_check(value, 8 * cores);
  sig_put(&s, value);

  // message to the next core, published by a flag after a fence
  uint32_t next = hart;
  do next = (next + 5) % 6; while (!((mask >> next) & 1));
  for (uint32_t i = 0; i < 8; i++) SD32(MESSAGE_BASE + hart * 0x100 + 4 * i) = 0xabc00000u + (hart << 12) + i;
  fence();
  SD32(FLAG_BASE + 32 * hart) = 1;
  while (SD32(FLAG_BASE + 32 * next) != 1) {
  }
  mix = 0;
  for (uint32_t i = 0; i < 8; i++) mix = mix * 33 + SD32(MESSAGE_BASE + next * 0x100 + 4 * i);
  sig_put(&s, mix);
  sig_check(SD32(MESSAGE_BASE + next * 0x100 + 28), 0xabc00007u + (next << 12));

  // the host may hold every core here, stores accepted, while it flushes and resets the banks
  fence();
  if (MAILBOX(6) & HOST_PAUSE) {
    MAILBOX(hart) = STATUS_PAUSED | hart;
    uint32_t spin = 0;
    while (MAILBOX(6) & HOST_PAUSE) spin += SD32(own + 4 * (spin & 0xff));
  }

  // private data again, now from sdram
  sum = 0;
  for (uint32_t i = 0; i < 256; i++) sum += SD32(own + 4 * i);
  sig_put(&s, sum);
  sig_put(&s, SD32(set + 6 * WAY_STRIDE + 4));

  barrier(cores, 4);
  tail_signature(&s);
  tail(&s, hart, config);

  fence();
  MAILBOX(hart) = STATUS_DONE | hart;
  top_finish();
}
