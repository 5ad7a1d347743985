# Link-layer exerciser build

SHELL := /bin/bash
comma := ,
BUILD ?= build
VARIANT ?= INLINE
RULES ?= 64
# the committed seed of each image comes first
SEEDS_INLINE := 1 2 3 4
SEEDS_EMULATOR := 2 1 3 4
SEEDS ?= $(SEEDS_$(VARIANT))
JOBS ?= 8

PKG := rtl/lle_pkg.sv
RTL := $(PKG) $(sort $(wildcard rtl/shell/*.sv rtl/central/*.sv rtl/host/*.sv rtl/top/*.sv))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v sim/models/*.sv))
LPF := constraints/lle.lpf
FLOORPLAN := constraints/floorplan.py
IMAGE := $(shell echo $(VARIANT) | tr A-Z a-z)_r$(RULES)
SYNTH_DIR := $(BUILD)/synth/$(IMAGE)
PNR_DIR := $(BUILD)/pnr/$(IMAGE)

.PHONY: all lint docs unit sim test synth pack pnr bitstream units latency model release coverage smoke fourstate mutate pins rates clean FORCE

all: test

# lint
lint:
	scripts/lint.sh $(RTL)

pins:
	python3 scripts/check_pins.py $(LPF) rtl/top/lle_top.sv

# documents, built with docutils, failing on any warning
docs:
	scripts/check_docs.sh

# unit and top-level tests
unit:
	scripts/run_units.sh

sim:
	python3 tb/run_tests.py --quick --jobs $(JOBS)

test:
	scripts/run_checks.sh

# synthesis, redone when the content of its inputs changes
$(SYNTH_DIR)/inputs.sha: FORCE
	@scripts/hash_inputs.sh $@ $(RTL) flow/synth.sh VARIANT=$(VARIANT) RULES=$(RULES)

$(SYNTH_DIR)/lle_top.json: $(SYNTH_DIR)/inputs.sha
	flow/synth.sh $(VARIANT) $(RULES) $(SYNTH_DIR) $(RTL)

synth: $(SYNTH_DIR)/lle_top.json

# packing with the real constraints
$(SYNTH_DIR)/pack.sha: $(SYNTH_DIR)/lle_top.json FORCE
	@scripts/hash_inputs.sh $@ $(SYNTH_DIR)/lle_top.json $(LPF) flow/pack.sh

$(SYNTH_DIR)/pack.ok: $(SYNTH_DIR)/pack.sha
	flow/pack.sh $(SYNTH_DIR) $(LPF)

pack: $(SYNTH_DIR)/pack.ok

# full place and route, seeds side by side
pnr: $(SYNTH_DIR)/lle_top.json
	flow/pnr.sh $(SYNTH_DIR)/lle_top.json $(PNR_DIR) $(LPF) $(FLOORPLAN) $(SEEDS)

# use per unit, hierarchy kept, outside CI
units:
	flow/unit_use.sh $(VARIANT) $(RULES) $(BUILD)/units/$(IMAGE) $(RTL)

# bitstream of the committed seed, after make pnr
COMMITTED_SEED := $(firstword $(SEEDS))

bitstream:
	test -f $(PNR_DIR)/seed$(COMMITTED_SEED)/lle_top.config
	ecppack --compress --input $(PNR_DIR)/seed$(COMMITTED_SEED)/lle_top.config --bit $(PNR_DIR)/lle_top.bit
	@echo "bitstream: $(PNR_DIR)/lle_top.bit from seed $(COMMITTED_SEED)"

# latency and admission runs of the inline image, outside CI
LATENCY_RUNS := admission_dup16_full_load review2_dup_every_packet review2_dup_enabled_at_full_load \
  saturated_short_dup10 dup512_idle traffic_full_rate drift_plus_200 drift_minus_200 drift_plus_200_long \
  drift_minus_200_long card_fast_200 card_slow_200 smoke
LATENCY_FOLDERS := $(addprefix $(BUILD)/tb/run/,$(LATENCY_RUNS))

latency:
	python3 tb/run_tests.py --only $(subst $(eval) ,$(comma),$(LATENCY_RUNS)) --extra tests/unit/rules/backlog_probe.sv --jobs $(JOBS)
	python3 tests/unit/rules/latency_spread.py $(LATENCY_FOLDERS)
	python3 tests/unit/rules/latency_spans.py $(LATENCY_FOLDERS)
	python3 tests/unit/rules/admission_margin.py $(LATENCY_FOLDERS)

# protocol models, outside CI
model:
	$(MAKE) -C model model

# release checks, outside CI
coverage:
	python3 tb/run_tests.py --coverage --jobs $(JOBS)

# Each image has its own smoke scenario, run on that image's netlist.
SMOKE_INLINE := smoke
SMOKE_EMULATOR := emu_correct_device

smoke: synth
	python3 tb/run_tests.py --netlist $(SYNTH_DIR)/lle_top.json --only $(SMOKE_$(VARIANT)) --build-jobs $(JOBS) --jobs 1

fourstate:
	scripts/fourstate.sh --variant $(VARIANT)

# full-length rate runs of both images, outside CI
# The two images build side by side on one core each, which keeps the build within RATE_JOBS.
RATE_JOBS ?= 3

rates:
	python3 tb/run_tests.py --rates --jobs $(RATE_JOBS) --build-jobs 1

mutate:
	python3 scripts/mutate.py run

release:
	$(MAKE) lint test
	$(MAKE) pnr bitstream VARIANT=INLINE
	$(MAKE) pnr bitstream VARIANT=EMULATOR
	$(MAKE) coverage rates latency
	$(MAKE) smoke fourstate VARIANT=INLINE
	$(MAKE) smoke fourstate VARIANT=EMULATOR

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tb
