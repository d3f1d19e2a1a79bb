#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>
#include <vector>

// address map seen by a core
static const uint32_t SCRATCH_BYTES = 16 * 1024;
static const uint32_t REGBUS_BASE = 0x10000000;
static const uint32_t SDRAM_BASE = 0x40000000;
static const uint32_t SDRAM_BYTES = 64u << 20;
static const uint32_t MACBUF_BASE = 0x20000000;
static const uint32_t MACBUF_BYTES = 0x10000;

static const uint32_t SYSCTL_ID = 0x52563601;
static const uint32_t DONE_ADDR = 0x10000018;

// signature window, register dump first
static const uint32_t SIG_LO = 0x080;
static const uint32_t SIG_HI = 0x1000;

enum { EX_FETCH_MISALIGN = 0, EX_FETCH_FAULT = 1, EX_ILLEGAL = 2, EX_BREAK = 3,
       EX_LOAD_MISALIGN = 4, EX_LOAD_FAULT = 5, EX_STORE_MISALIGN = 6,
       EX_STORE_FAULT = 7, EX_ECALL = 11 };

struct Trap {
  uint32_t cause;
  uint32_t tval;
};

struct Machine;

struct Hart {
  Machine *machine = nullptr;
  uint32_t id = 0;
  uint32_t pc = 0;
  uint32_t x[32] = {0};
  std::vector<uint8_t> scratch = std::vector<uint8_t>(SCRATCH_BYTES, 0);

  bool mie_bit = false, mpie_bit = false;
  uint32_t mie = 0, mtvec = 0, mepc = 0, mcause = 0, mtval = 0, mscratch = 0;
  uint64_t mcycle = 0, minstret = 0;
  uint64_t mtimecmp = ~0ull;
  bool msip = false, meip = false;

  bool waiting = false;
  bool done = false;
  uint32_t done_value = 0;
  uint64_t traps = 0;

  uint32_t mip() const;
  bool step(FILE *trace);
};

// The host injects the error at the install that a load of another dword starts, which the
// model does not see, so the dword faults from its first load on. Stores after that load
// replace its bytes, and once all eight are replaced the dword returns them again.
struct Uncorrectable {
  uint32_t dword;
  bool loaded = false;
  uint8_t replaced = 0;
};

struct Machine {
  uint64_t mtime = 0;
  std::vector<Hart> harts;
  std::map<uint32_t, uint8_t> sdram;
  std::vector<Uncorrectable> uncorrectable;
  uint32_t mailbox[8] = {0};
  int semaphore_owner[32];
  Machine() { for (int &o : semaphore_owner) o = -1; }

  // register bus, returns false on a bus error
  bool regbus_read(int master, uint32_t addr, uint32_t &data);
  bool regbus_write(int master, uint32_t addr, uint32_t data, uint32_t be);
};

uint32_t Hart::mip() const {
  uint32_t p = 0;
  if (msip) p |= 1u << 3;
  if (machine->mtime >= mtimecmp) p |= 1u << 7;
  if (meip) p |= 1u << 11;
  return p;
}

static uint32_t merge_be(uint32_t old, uint32_t data, uint32_t be) {
  uint32_t m = 0;
  for (int i = 0; i < 4; i++)
    if (be & (1u << i)) m |= 0xffu << (8 * i);
  return (old & ~m) | (data & m);
}

bool Machine::regbus_read(int master, uint32_t addr, uint32_t &data) {
  uint32_t a = addr & ~3u;
  data = 0;
  if (a >= 0x10000000 && a < 0x1000001c) {
    if (a == 0x10000000) data = SYSCTL_ID;
    return true;
  }
  if (a >= 0x10010000 && a < 0x10010100) {
    uint32_t off = a - 0x10010000;
    if (off == 0x00) data = (uint32_t)mtime;
    else if (off == 0x04) data = (uint32_t)(mtime >> 32);
    else if (off >= 0x08 && off < 0x38) {
      int c = (off - 0x08) / 8;
      if (c < (int)harts.size())
        data = (off & 4) ? (uint32_t)(harts[c].mtimecmp >> 32) : (uint32_t)harts[c].mtimecmp;
    } else if (off >= 0x40 && off < 0x58) {
      int c = (off - 0x40) / 4;
      if (c < (int)harts.size()) data = harts[c].msip;
    }
    return true;
  }
  if (a >= 0x10020000 && a < 0x10020080) {
    int n = (a - 0x10020000) / 4;
    if (semaphore_owner[n] < 0) {
      semaphore_owner[n] = master;
      data = 1;
    }
    return true;
  }
  if (a >= 0x10020100 && a < 0x10020120) {
    data = mailbox[(a - 0x10020100) / 4];
    return true;
  }
  return false;
}

bool Machine::regbus_write(int master, uint32_t addr, uint32_t data, uint32_t be) {
  uint32_t a = addr & ~3u;
  if (a >= 0x10000000 && a < 0x1000001c) {
    if (a == DONE_ADDR && master < (int)harts.size()) {
      harts[master].done = true;
      harts[master].done_value = data;
    }
    return true;
  }
  if (a >= 0x10010000 && a < 0x10010100) {
    uint32_t off = a - 0x10010000;
    if (off == 0x00) mtime = (mtime & ~0xffffffffull) | merge_be((uint32_t)mtime, data, be);
    else if (off == 0x04)
      mtime = (mtime & 0xffffffffull) | ((uint64_t)merge_be((uint32_t)(mtime >> 32), data, be) << 32);
    else if (off >= 0x08 && off < 0x38) {
      int c = (off - 0x08) / 8;
      if (c < (int)harts.size()) {
        uint64_t &t = harts[c].mtimecmp;
        if (off & 4) t = (t & 0xffffffffull) | ((uint64_t)merge_be((uint32_t)(t >> 32), data, be) << 32);
        else t = (t & ~0xffffffffull) | merge_be((uint32_t)t, data, be);
      }
    } else if (off >= 0x40 && off < 0x58) {
      int c = (off - 0x40) / 4;
      if (c < (int)harts.size() && (be & 1)) harts[c].msip = data & 1;
    }
    return true;
  }
  if (a >= 0x10020000 && a < 0x10020080) {
    int n = (a - 0x10020000) / 4;
    if (semaphore_owner[n] == master) semaphore_owner[n] = -1;
    return true;
  }
  if (a >= 0x10020100 && a < 0x10020120) {
    uint32_t &m = mailbox[(a - 0x10020100) / 4];
    m = merge_be(m, data, be);
    return true;
  }
  return false;
}

static inline int32_t sext(uint32_t v, int bits) {
  return (int32_t)(v << (32 - bits)) >> (32 - bits);
}

// word access: every load is a word load, byte lanes are picked by the caller
static bool load_word(Hart &h, uint32_t addr, uint32_t &data) {
  uint32_t a = addr & ~3u;
  if (a < SCRATCH_BYTES) {
    memcpy(&data, &h.scratch[a], 4);
    return true;
  }
  if (a >= SDRAM_BASE && a - SDRAM_BASE < SDRAM_BYTES) {
    for (Uncorrectable &error : h.machine->uncorrectable)
      if ((a - SDRAM_BASE) >> 3 == error.dword >> 3 && error.replaced != 0xff) {
        error.loaded = true;
        return false;
      }
    data = 0;
    for (int i = 0; i < 4; i++) {
      auto it = h.machine->sdram.find(a - SDRAM_BASE + i);
      if (it != h.machine->sdram.end()) data |= (uint32_t)it->second << (8 * i);
    }
    return true;
  }
  if (a >= REGBUS_BASE && a < 0x20000000) return h.machine->regbus_read(h.id, a, data);
  return false;
}

static bool store_word(Hart &h, uint32_t addr, uint32_t data, uint32_t be) {
  uint32_t a = addr & ~3u;
  if (a < SCRATCH_BYTES) {
    for (int i = 0; i < 4; i++)
      if (be & (1u << i)) h.scratch[a + i] = (uint8_t)(data >> (8 * i));
    return true;
  }
  if (a >= SDRAM_BASE && a - SDRAM_BASE < SDRAM_BYTES) {
    for (int i = 0; i < 4; i++)
      if (be & (1u << i)) h.machine->sdram[a - SDRAM_BASE + i] = (uint8_t)(data >> (8 * i));
    for (Uncorrectable &error : h.machine->uncorrectable)
      if ((a - SDRAM_BASE) >> 3 == error.dword >> 3 && error.loaded)
        error.replaced |= (uint8_t)((be & 0xf) << (a & 4));
    return true;
  }
  if (a >= REGBUS_BASE && a < 0x20000000) return h.machine->regbus_write(h.id, a, data, be);
  return false;
}

static const uint32_t CSR_MSTATUS = 0x300, CSR_MISA = 0x301, CSR_MIE = 0x304, CSR_MTVEC = 0x305,
                      CSR_MSTATUSH = 0x310,
                      CSR_MSCRATCH = 0x340, CSR_MEPC = 0x341, CSR_MCAUSE = 0x342,
                      CSR_MTVAL = 0x343, CSR_MIP = 0x344, CSR_MCYCLE = 0xb00,
                      CSR_MINSTRET = 0xb02, CSR_MCYCLEH = 0xb80, CSR_MINSTRETH = 0xb82,
                      CSR_CYCLE = 0xc00, CSR_INSTRET = 0xc02, CSR_CYCLEH = 0xc80,
                      CSR_INSTRETH = 0xc82,
                      CSR_MVENDORID = 0xf11, CSR_MARCHID = 0xf12, CSR_MIMPID = 0xf13,
                      CSR_MHARTID = 0xf14;

static bool csr_read(Hart &h, uint32_t csr, uint32_t &v) {
  switch (csr) {
    case CSR_MSTATUS: v = (h.mie_bit << 3) | (h.mpie_bit << 7) | (3u << 11); return true;
    case CSR_MISA: v = 0x40001100; return true;
    case CSR_MIE: v = h.mie; return true;
    case CSR_MTVEC: v = h.mtvec; return true;
    case CSR_MSTATUSH: v = 0; return true;
    case CSR_MSCRATCH: v = h.mscratch; return true;
    case CSR_MEPC: v = h.mepc; return true;
    case CSR_MCAUSE: v = h.mcause; return true;
    case CSR_MTVAL: v = h.mtval; return true;
    case CSR_MIP: v = h.mip(); return true;
    case CSR_MCYCLE: case CSR_CYCLE: v = (uint32_t)h.mcycle; return true;
    case CSR_MCYCLEH: case CSR_CYCLEH: v = (uint32_t)(h.mcycle >> 32); return true;
    case CSR_MINSTRET: case CSR_INSTRET: v = (uint32_t)h.minstret; return true;
    case CSR_MINSTRETH: case CSR_INSTRETH: v = (uint32_t)(h.minstret >> 32); return true;
    case CSR_MVENDORID: case CSR_MARCHID: case CSR_MIMPID: v = 0; return true;
    case CSR_MHARTID: v = h.id; return true;
  }
  return false;
}

static bool csr_write(Hart &h, uint32_t csr, uint32_t v) {
  switch (csr) {
    case CSR_MSTATUS: h.mie_bit = (v >> 3) & 1; h.mpie_bit = (v >> 7) & 1; return true;
    case CSR_MISA: case CSR_MSTATUSH: return true;
    case CSR_MIE: h.mie = v & 0x888; return true;
    case CSR_MTVEC: h.mtvec = v & ~2u; return true;
    case CSR_MSCRATCH: h.mscratch = v; return true;
    case CSR_MEPC: h.mepc = v & ~3u; return true;
    case CSR_MCAUSE: h.mcause = v; return true;
    case CSR_MTVAL: h.mtval = v; return true;
    case CSR_MIP: return true;
    case CSR_MCYCLE: h.mcycle = (h.mcycle & ~0xffffffffull) | v; return true;
    case CSR_MCYCLEH: h.mcycle = (h.mcycle & 0xffffffffull) | ((uint64_t)v << 32); return true;
    case CSR_MINSTRET: h.minstret = (h.minstret & ~0xffffffffull) | v; return true;
    case CSR_MINSTRETH: h.minstret = (h.minstret & 0xffffffffull) | ((uint64_t)v << 32); return true;
  }
  return false;
}

static void take_trap(Hart &h, uint32_t cause, uint32_t tval, FILE *trace) {
  h.mepc = h.pc;
  h.mcause = cause;
  h.mtval = tval;
  h.mpie_bit = h.mie_bit;
  h.mie_bit = false;
  h.pc = h.mtvec & ~3u;
  if ((h.mtvec & 1) && (cause & 0x80000000u)) h.pc += 4 * (cause & 0x1f);
  h.traps++;
  if (trace)
    fprintf(trace, "trap hart %u mcause %08x mepc %08x mtval %08x\n", h.id, cause, h.mepc, tval);
}

// one instruction or one interrupt entry; false while stalled in wfi
bool Hart::step(FILE *trace) {
  uint32_t pending = mip() & mie;
  if (waiting) {
    if (!pending) return false;
    waiting = false;
  }
  mcycle++;
  if (mie_bit && pending) {
    int code = (pending & (1u << 11)) ? 11 : (pending & (1u << 3)) ? 3 : 7;
    take_trap(*this, 0x80000000u | code, 0, trace);
    return true;
  }

  Trap trap = {~0u, 0};
  uint32_t next = pc + 4;
  uint32_t insn = 0;

  if (pc >= SCRATCH_BYTES) {
    take_trap(*this, EX_FETCH_FAULT, pc, trace);
    return true;
  }
  memcpy(&insn, &scratch[pc], 4);

  uint32_t opcode = insn & 0x7f;
  uint32_t rd = (insn >> 7) & 31, rs1 = (insn >> 15) & 31, rs2 = (insn >> 20) & 31;
  uint32_t f3 = (insn >> 12) & 7, f7 = insn >> 25;
  uint32_t a = x[rs1], b = x[rs2];
  int32_t imm_i = (int32_t)insn >> 20;
  int32_t imm_s = ((int32_t)insn >> 25 << 5) | ((insn >> 7) & 31);
  int32_t imm_b = ((int32_t)insn >> 31 << 12) | (((insn >> 7) & 1) << 11) |
                  (((insn >> 25) & 63) << 5) | (((insn >> 8) & 15) << 1);
  int32_t imm_j = ((int32_t)insn >> 31 << 20) | (insn & 0xff000) | (((insn >> 20) & 1) << 11) |
                  (((insn >> 21) & 0x3ff) << 1);
  uint32_t result = 0;
  bool write_rd = false;
  auto illegal = [&]() { trap = {EX_ILLEGAL, 0}; };

  switch (opcode) {
    case 0x37: result = insn & 0xfffff000; write_rd = true; break;
    case 0x17: result = pc + (insn & 0xfffff000); write_rd = true; break;
    case 0x6f: {
      uint32_t target = pc + imm_j;
      if (target & 3) { trap = {EX_FETCH_MISALIGN, target}; break; }
      result = pc + 4; write_rd = true; next = target;
      break;
    }
    case 0x67: {
      if (f3 != 0) { illegal(); break; }
      uint32_t target = (a + imm_i) & ~1u;
      if (target & 3) { trap = {EX_FETCH_MISALIGN, target}; break; }
      result = pc + 4; write_rd = true; next = target;
      break;
    }
    case 0x63: {
      bool taken;
      switch (f3) {
        case 0: taken = a == b; break;
        case 1: taken = a != b; break;
        case 4: taken = (int32_t)a < (int32_t)b; break;
        case 5: taken = (int32_t)a >= (int32_t)b; break;
        case 6: taken = a < b; break;
        case 7: taken = a >= b; break;
        default: illegal(); taken = false;
      }
      if (trap.cause != ~0u) break;
      if (taken) {
        uint32_t target = pc + imm_b;
        if (target & 3) { trap = {EX_FETCH_MISALIGN, target}; break; }
        next = target;
      }
      break;
    }
    case 0x03: {
      uint32_t addr = a + imm_i;
      uint32_t size = f3 & 3;
      if (f3 == 3 || f3 > 5) { illegal(); break; }
      if ((size == 1 && (addr & 1)) || (size == 2 && (addr & 3))) {
        trap = {EX_LOAD_MISALIGN, addr};
        break;
      }
      uint32_t w;
      if (!load_word(*this, addr, w)) { trap = {EX_LOAD_FAULT, addr}; break; }
      uint32_t sh = (addr & 3) * 8;
      switch (f3) {
        case 0: result = sext((w >> sh) & 0xff, 8); break;
        case 1: result = sext((w >> sh) & 0xffff, 16); break;
        case 2: result = w; break;
        case 4: result = (w >> sh) & 0xff; break;
        case 5: result = (w >> sh) & 0xffff; break;
      }
      write_rd = true;
      break;
    }
    case 0x23: {
      uint32_t addr = a + imm_s;
      if (f3 > 2) { illegal(); break; }
      if ((f3 == 1 && (addr & 1)) || (f3 == 2 && (addr & 3))) {
        trap = {EX_STORE_MISALIGN, addr};
        break;
      }
      uint32_t sh = (addr & 3) * 8;
      uint32_t be = (f3 == 0 ? 1u : f3 == 1 ? 3u : 15u) << (addr & 3);
      if (!store_word(*this, addr, b << sh, be)) { trap = {EX_STORE_FAULT, addr}; break; }
      break;
    }
    case 0x13: {
      uint32_t shamt = (insn >> 20) & 31;
      switch (f3) {
        case 0: result = a + imm_i; break;
        case 2: result = (int32_t)a < imm_i; break;
        case 3: result = a < (uint32_t)imm_i; break;
        case 4: result = a ^ imm_i; break;
        case 6: result = a | imm_i; break;
        case 7: result = a & imm_i; break;
        case 1:
          if (f7 != 0) { illegal(); break; }
          result = a << shamt; break;
        case 5:
          if (f7 == 0) result = a >> shamt;
          else if (f7 == 0x20) result = (int32_t)a >> shamt;
          else illegal();
          break;
      }
      write_rd = true;
      break;
    }
    case 0x33: {
      if (f7 == 1) {
        int64_t sa = (int32_t)a, sb = (int32_t)b;
        uint64_t ua = a, ub = b;
        switch (f3) {
          case 0: result = a * b; break;
          case 1: result = (uint32_t)((sa * sb) >> 32); break;
          case 2: result = (uint32_t)((uint64_t)(sa * (int64_t)ub) >> 32); break;
          case 3: result = (uint32_t)((ua * ub) >> 32); break;
          case 4:
            if (b == 0) result = ~0u;
            else if (a == 0x80000000u && b == ~0u) result = a;
            else result = (int32_t)a / (int32_t)b;
            break;
          case 5: result = b == 0 ? ~0u : a / b; break;
          case 6:
            if (b == 0) result = a;
            else if (a == 0x80000000u && b == ~0u) result = 0;
            else result = (int32_t)a % (int32_t)b;
            break;
          case 7: result = b == 0 ? a : a % b; break;
        }
        write_rd = true;
        break;
      }
      if (f7 != 0 && !(f7 == 0x20 && (f3 == 0 || f3 == 5))) { illegal(); break; }
      switch (f3) {
        case 0: result = f7 ? a - b : a + b; break;
        case 1: result = a << (b & 31); break;
        case 2: result = (int32_t)a < (int32_t)b; break;
        case 3: result = a < b; break;
        case 4: result = a ^ b; break;
        case 5: result = f7 ? (uint32_t)((int32_t)a >> (b & 31)) : a >> (b & 31); break;
        case 6: result = a | b; break;
        case 7: result = a & b; break;
      }
      write_rd = true;
      break;
    }
    case 0x0f:
      if (f3 != 0) illegal();
      break;
    case 0x73: {
      uint32_t csr = insn >> 20;
      if (f3 == 0) {
        if (insn == 0x00000073) trap = {EX_ECALL, 0};
        else if (insn == 0x00100073) trap = {EX_BREAK, pc};
        else if (insn == 0x30200073) {
          mie_bit = mpie_bit;
          mpie_bit = true;
          next = mepc;
        } else if (insn == 0x10500073) {
          waiting = true;
        } else illegal();
        break;
      }
      if (f3 == 4) { illegal(); break; }
      uint32_t operand = (f3 & 4) ? rs1 : a;
      uint32_t old;
      if (!csr_read(*this, csr, old)) { illegal(); break; }
      uint32_t op = f3 & 3;
      bool writes = op == 1 || rs1 != 0;
      bool read_only = (csr >> 10) == 3;
      if (writes && read_only) { illegal(); break; }
      if (writes) {
        uint32_t v = op == 1 ? operand : op == 2 ? (old | operand) : (old & ~operand);
        csr_write(*this, csr, v);
      }
      result = old;
      write_rd = true;
      break;
    }
    default:
      illegal();
  }

  if (trap.cause != ~0u) {
    if (trap.cause == EX_ILLEGAL) trap.tval = insn;
    take_trap(*this, trap.cause, trap.tval, trace);
    return true;
  }
  if (write_rd && rd != 0) x[rd] = result;
  pc = next;
  minstret++;
  return true;
}

static bool read_hex(const char *path, std::vector<uint8_t> &mem) {
  FILE *f = fopen(path, "r");
  if (!f) return false;
  char line[128];
  uint32_t addr = 0;
  while (fgets(line, sizeof line, f)) {
    char *p = line;
    while (*p == ' ' || *p == '\t') p++;
    if (*p == '\n' || *p == 0 || *p == '/') continue;
    if (*p == '@') {
      addr = (uint32_t)strtoul(p + 1, nullptr, 16) * 4;
      continue;
    }
    char *end;
    uint32_t w = (uint32_t)strtoul(p, &end, 16);
    if (end == p) {
      fprintf(stderr, "iss: unparsed line in %s: %s", path, line);
      fclose(f);
      return false;
    }
    if (addr + 4 > mem.size()) {
      fprintf(stderr, "iss: image in %s is larger than the scratchpad\n", path);
      fclose(f);
      return false;
    }
    memcpy(&mem[addr], &w, 4);
    addr += 4;
  }
  fclose(f);
  return true;
}

static void usage() {
  fprintf(stderr,
          "usage: rv32im_iss [--hart N] [--harts N] [--max-steps N] [--trace FILE]\n"
          "                  [--signature FILE] [--uncorrectable OFFSET]... IMAGE.hex\n");
  exit(2);
}

int main(int argc, char **argv) {
  int hart_id = 0, nharts = 1;
  uint64_t max_steps = 2000000;
  const char *image = nullptr, *signature = nullptr, *trace_path = nullptr;
  std::vector<Uncorrectable> uncorrectable;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--hart" && i + 1 < argc) hart_id = atoi(argv[++i]);
    else if (arg == "--harts" && i + 1 < argc) nharts = atoi(argv[++i]);
    else if (arg == "--max-steps" && i + 1 < argc) max_steps = strtoull(argv[++i], nullptr, 0);
    else if (arg == "--trace" && i + 1 < argc) trace_path = argv[++i];
    else if (arg == "--signature" && i + 1 < argc) signature = argv[++i];
    else if (arg == "--uncorrectable" && i + 1 < argc)
      uncorrectable.push_back({(uint32_t)strtoul(argv[++i], nullptr, 0)});
    else if (arg[0] == '-') usage();
    else image = argv[i];
  }
  if (!image || hart_id < 0 || hart_id > 5 || nharts < 1 || nharts > 6)
    usage();

  // every hart runs the same image; the first one is the hart under test
  // SDRAM dwords whose error the host injects, loads of them fault as given at Uncorrectable
  Machine machine;
  machine.uncorrectable = uncorrectable;
  machine.harts.resize(6);
  for (int c = 0; c < 6; c++) {
    machine.harts[c].machine = &machine;
    machine.harts[c].id = c;
    machine.harts[c].waiting = true;
    machine.harts[c].done = true;
  }
  std::vector<int> running;
  for (int k = 0; k < nharts; k++) {
    int c = (hart_id + k) % 6;
    Hart &h = machine.harts[c];
    if (!read_hex(image, h.scratch)) {
      fprintf(stderr, "iss: cannot read image %s\n", image);
      return 2;
    }
    h.waiting = false;
    h.done = false;
    running.push_back(c);
  }

  FILE *trace = stdout;
  if (trace_path) {
    trace = fopen(trace_path, "w");
    if (!trace) {
      fprintf(stderr, "iss: cannot write %s\n", trace_path);
      return 2;
    }
  }

  // round robin, one instruction per hart per mtime tick
  uint64_t steps = 0;
  bool all_done = false;
  while (steps < max_steps) {
    all_done = true;
    for (int c : running) {
      Hart &h = machine.harts[c];
      if (h.done) continue;
      all_done = false;
      h.step(trace);
    }
    if (all_done) break;
    machine.mtime++;
    steps++;
  }

  Hart &main_hart = machine.harts[hart_id];
  int rc = 0;
  if (!all_done) {
    fprintf(stderr, "iss: no test done write after %llu steps (pc %08x)\n",
            (unsigned long long)steps, main_hart.pc);
    rc = 1;
  }
  if (signature) {
    FILE *f = fopen(signature, "w");
    if (!f) {
      fprintf(stderr, "iss: cannot write %s\n", signature);
      return 2;
    }
    for (uint32_t a = SIG_LO; a < SIG_HI; a += 4) {
      uint32_t w;
      memcpy(&w, &main_hart.scratch[a], 4);
      fprintf(f, "%08x\n", w);
    }
    fclose(f);
  }
  uint32_t self_check_fails;
  memcpy(&self_check_fails, &main_hart.scratch[0x100], 4);
  fprintf(trace, "done hart %d value %08x steps %llu traps %llu self-check failures %u\n", hart_id,
          main_hart.done_value, (unsigned long long)steps, (unsigned long long)main_hart.traps,
          self_check_fails);
  if (trace != stdout) fclose(trace);
  if (self_check_fails != 0) {
    fprintf(stderr, "iss: program reports %u self-check failures\n", self_check_fails);
    rc = 1;
  }
  return rc;
}
