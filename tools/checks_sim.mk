# SIMULATOR COMMANDS OF THE OWN CHECKS
SIM ?= $(SIM_TOOL)
XPROP_SEEDS ?= 1 2 3
# The sources of the release; the ECO's checks give the patched copy's.
RTL_LIST ?= rtl/files.f
SRC_DIR ?= .
RTL_MODELS = $(wildcard $(SRC_DIR)/rtl/models/*.sv)
MEMORY_MODELS = $(addprefix $(SRC_DIR)/rtl/models/,fakeram_256x128.sv fakeram_256x64.sv fakeregfile_128x64.sv)
BENCH_FILES = $(addprefix $(SRC_DIR)/tb/,dpd_tb_apb.sv dpd_tb_solver.sv dpd_tb_streams.sv dpd_tb_actuator.sv deneb_dpd_tb.sv)

# The netlist runs from X on the kit's cell models, without their timing.
SCAN_SHIFT_SIM = $(SIM) sim -f $(CHECKS)/scan/files.f --top scan_shift_tb --seed 1 -nospecify

RESET_XPROP_SIM = $(SIM) sim -f $(RTL_LIST) $(RTL_MODELS) tests/xprop/reset_xprop_tb.sv \
    --top reset_xprop_tb --seed $(1)

# The bench on a netlist, four-state, on the kit's cell models without their
# timing. $(1) is the run, $(2) the netlist, $(3) further plusargs.
GATE_SIM_TESTS ?= workload delay_min delay_max silent swap_capture
GATE_SIM = $(SIM) sim -f $(CHECKS)/gate_sim/cells.f $(MEMORY_MODELS) $(2) $(BENCH_FILES) --top deneb_dpd_tb --seed 1 -nospecify +test=$(1) +period_ns=1.1111 $(3)

# A run passes only when the bench printed its PASS line and the simulator
# exited 0, since an assertion in the design fails the run as well.
sim_result = if grep -q '^exit 0$$' $(1) && grep -q '^PASS' $(1); then \
        grep -m1 '^PASS' $(1) | sed 's/^PASS [^:]*: /PASS /'; \
    elif grep -q 'FAIL [^:]*: ' $(1); then echo "FAIL $$(grep -m1 -o 'FAIL [^:]*: .*' $(1) | sed 's/^FAIL [^:]*: //')"; \
    else echo "FAIL no verdict, stopped at $$(grep -m1 '^ERROR' $(1) | grep -o '[A-Za-z0-9_/.]*\.s*v:[0-9]*' || echo 'the start'), see $(1)"; fi

# The workload run on the RTL through the dump wrapper, with unpacked arrays
# in the dump. $(1) is the dump file, $(2) the window's plusargs.
WORKLOAD_SIM = $(SIM) sim -f $(RTL_LIST) $(RTL_MODELS) $(BENCH_FILES) tests/power/workload_dump.sv \
    --top workload_dump --seed 1 +vcd_arrays +test=workload +dump_file=$(1) $(2) +period_ns=1.1111

# The workload run on a netlist through the gate-level dump wrapper, which
# ends with the window. $(1) is the netlist, $(2) the dump file, $(3) the
# window's plusargs.
WORKLOAD_GATE_SIM = $(SIM) sim -f $(CHECKS)/gate_activity/cells.f $(MEMORY_MODELS) $(1) $(BENCH_FILES) \
    tests/power/workload_gate_dump.sv \
    --top workload_gate_dump --seed 1 -nospecify +test=workload +period_ns=1.1111 +scan_out_free +dump_file=$(2) $(3)

# The bench on the RTL with the QR column parity checker bound in. $(1) is
# the run's plusargs.
QR_PARITY_SIM = $(SIM) sim -f $(RTL_LIST) $(RTL_MODELS) $(BENCH_FILES) tests/mutants/qr_column_parity.sv \
    --top deneb_dpd_tb --seed 1 $(1) +period_ns=1.1111
