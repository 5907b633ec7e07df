# Lira-IMC: bench, models, flow and sign-off from a clean checkout

SIGNOFF_CONFIG = signoff/lira_imc.toml
PLACED_ODB     = build/flow/results/asap7/lira_imc/base/3_3_place_gp.odb

include flow/Makefile

.PHONY: all test ci model early signoff
all: place

# The README's test command
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Murphi models of the ordering protocol; outside CI
model:
	bash model/murphi/run.sh

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

ci: test check-floorplan early
