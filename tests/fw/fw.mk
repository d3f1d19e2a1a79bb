TESTS_BUILD ?= build/tests
FW_BUILD := $(TESTS_BUILD)/fw

FW_CC := riscv64-unknown-elf-gcc
FW_OBJDUMP := riscv64-unknown-elf-objdump
FW_CFLAGS := -march=rv32im_zicsr -mabi=ilp32 -nostdlib -ffreestanding -O2 -Wall \
  -fno-builtin -Itests/fw -Ttests/fw/link.ld -Wl,--no-relax,--no-warn-rwx-segments

FW_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/*.S tests/cases/*.c))))
FW_HEX := $(addprefix $(FW_BUILD)/,$(addsuffix .hex,$(FW_CASES)))
# single-core programs with a model signature; other images are built only
CORE_CASES := alu branch ldst sdram muldiv csr counters traps irq kernels
FW_SIG := $(addprefix $(FW_BUILD)/,$(addsuffix .sig,$(CORE_CASES)))
ISS := $(TESTS_BUILD)/rv32im_iss

# hart the core testbench runs as; the iss must agree
FW_HART ?= 2

$(ISS): tests/models/rv32im_iss.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -Wall -Wextra -o $@ $<

$(FW_BUILD)/%.elf: tests/cases/%.S tests/fw/crt0.S tests/fw/test.h tests/fw/link.ld
	@mkdir -p $(dir $@)
	$(FW_CC) $(FW_CFLAGS) -o $@ tests/fw/crt0.S $<

$(FW_BUILD)/%.elf: tests/cases/%.c tests/fw/crt0.S tests/fw/test.h tests/fw/link.ld
	@mkdir -p $(dir $@)
	$(FW_CC) $(FW_CFLAGS) -o $@ tests/fw/crt0.S $<

$(FW_BUILD)/%.hex: $(FW_BUILD)/%.elf tests/fw/elf2hex.py
	$(FW_OBJDUMP) -d $< > $(FW_BUILD)/$*.lst
	python3 tests/fw/elf2hex.py $< $@

$(FW_BUILD)/%.sig: $(FW_BUILD)/%.hex $(ISS)
	$(ISS) --hart $(FW_HART) --trace $(FW_BUILD)/$*.trace --signature $@.tmp $<
	@mv $@.tmp $@

.PHONY: fw fw-negative
fw: $(FW_HEX) $(FW_SIG) fw-negative

# a program whose self-check fails must make the model run fail
fw-negative: $(FW_BUILD)/negative.hex $(ISS)
	@if $(ISS) --trace $(FW_BUILD)/negative.trace $< > /dev/null 2>&1; then \
	  echo "FAIL fw-negative: the model passed a program with a failing self-check"; exit 1; \
	else echo "fw-negative: failing self-check detected"; fi

$(FW_BUILD)/negative.elf: tests/fw/negative.S tests/fw/crt0.S tests/fw/test.h tests/fw/link.ld
	@mkdir -p $(dir $@)
	$(FW_CC) $(FW_CFLAGS) -o $@ tests/fw/crt0.S $<

.SECONDARY: $(addprefix $(FW_BUILD)/,$(addsuffix .elf,$(FW_CASES)))
