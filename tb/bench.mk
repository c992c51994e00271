# ============================================================================
# bench.mk : Verilator build and runs of the top-level testbench
# ============================================================================

BENCH_DIR    := build/bench
BENCH_OBJ    := $(BENCH_DIR)/obj
BENCH_BIN    := $(BENCH_OBJ)/mset_tb
BENCH_PERIOD := 8.333

# The macro models follow the kit's functional models and can hold planted
# faults (+sram_fault), so BIST runs can fail
BENCH_MODELS := tb/cells/sg13g2_slgcp_1.v \
                tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v

BENCH_RTL    := $(wildcard rtl/common/*.sv) $(wildcard rtl/tracker/*.sv) $(wildcard rtl/top/*.sv)

# Runs, one entry each, plusargs separated by commas; the same list as the
# bench plusargs of designs/mset_top.json
BENCH_RUNS   := test=virus \
                test=phantom \
                test=frames,sram_fault=u_tracker2.*u_pre_lo:300:12:0:A+u_strain_buffer:383:0:0 \
                test=reset_core,seed=11 \
                test=reset_ahb,seed=12 \
                test=reset_min,seed=13,verilator+rand+reset+2,verilator+seed+13 \
                test=ahb,seed=14,sram_fault=u_tracker1.*u_post_hi:511:7:1+u_tracker3.*u_post_lo:200:20:0:B \
                test=bist,seed=15,sram_fault=u_seed_buffer:447:31:1+u_tracker0.*u_pre_hi:17:3:1:A \
                test=backpressure,seed=16 \
                test=passes,case=passes1+lateral,seed=17 \
                test=passes,case=early+steps+ladder,seed=18 \
                test=reset_cross,seed=19,verilator+rand+reset+1

$(BENCH_BIN): tb/mset_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module mset_tb \
	  -Mdir $(BENCH_OBJ) -o mset_tb $(BENCH_MODELS) $(BENCH_RTL) tb/mset_tb.sv \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

# Each run passes when its last line is BENCH PASS and no line says BENCH FAIL
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log="$(BENCH_DIR)/$$run.log"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' "$$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log"; then \
	    printf 'PASS  %6.1f s  %s\n' $$seconds "$$run"; \
	  else \
	    printf 'FAIL  %6.1f s  %s\n' $$seconds "$$run"; failed=1; \
	  fi; \
	  grep '^FIGURE' "$$log" || true; \
	done; \
	exit $$failed

.PHONY: bench
