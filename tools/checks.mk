# simulator runs of the scan shift and four-state checks, included by scripts/checks.mk

CHECK_SIM_THREADS ?= 2

# $(call check_sim,TOP,ARGUMENT_FILES,OPTIONS): each argument file lists sources and plusargs
check_sim = $(SIM) sim --top $(1) $(addprefix -f ,$(2)) --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) $(3)

# the kit's cell models without their timing, so netlists start unknown
CHECK_SIM_ZERO_DELAY := -nospecify

# The design's assertions judge their inputs while a reset is still unknown,
# so the four-state run leaves them to the testbench and judges the outputs.
CHECK_SIM_NO_ASSERT := --no-assert

# $(call check_sim_parameter,NAME,VALUE): a parameter of the top module
check_sim_parameter = -G $(1)=$(2)

# the retimed modules of the speed grade against release 2.0
.PHONY: retime-equiv
RETIME_BASE ?= aee7c7d
retime-equiv:
	FLOW_HOME=$(FLOW_HOME) tools/retime_equiv.sh $(RETIME_BASE) rtl/top/erc_txd_port.sv erc_txd_port reset_n $(BUILD)/retime_equiv/erc_txd_port
