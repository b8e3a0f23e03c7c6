# ---------------------------------------------------------------------
# netsim.mk  Scan, reset and BIST simulations of the final netlists
# ---------------------------------------------------------------------

# Each script takes the slice and top netlists, or databases to write
# them from, and defaults to the flow's final results. NETSIM_SLICE and
# NETSIM_TOP name other ones, and the flow is then not run first.
NETSIM_SLICE ?=
NETSIM_TOP   ?=
NETSIM_ARGS   = $(if $(NETSIM_SLICE),--slice $(NETSIM_SLICE)) $(if $(NETSIM_TOP),--top $(NETSIM_TOP))
NETSIM_NEEDS  = $(if $(NETSIM_SLICE)$(NETSIM_TOP),,flow-slice-final flow-top-final)

# A stuck-at bit in each of the 28 macros in turn takes about nine
# minutes on three processes. NETSIM_BIST_ARGS= runs one macro of each kind.
NETSIM_BIST_ARGS ?= --every-macro

.PHONY: netsim netsim-scan netsim-reset netsim-bist netsim-cases

netsim-scan: $(NETSIM_NEEDS)
	scripts/netsim/scan_shift $(NETSIM_ARGS)

netsim-reset: $(NETSIM_NEEDS)
	scripts/netsim/reset_check $(NETSIM_ARGS)

netsim-bist: $(NETSIM_NEEDS)
	scripts/netsim/bist_check $(NETSIM_ARGS) $(NETSIM_BIST_ARGS)

# The three run one after another, because the BIST sessions take three
# processes, and every one runs even after a failure.
netsim: $(NETSIM_NEEDS)
	@status=0; \
	scripts/netsim/scan_shift $(NETSIM_ARGS) || status=1; \
	scripts/netsim/reset_check $(NETSIM_ARGS) || status=1; \
	scripts/netsim/bist_check $(NETSIM_ARGS) $(NETSIM_BIST_ARGS) || status=1; \
	exit $$status

# The scripts on their small clean and bad netlists
netsim-cases:
	tests/cases/netsim/run
