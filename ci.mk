SIGNOFF_CONFIG := signoff/rodeo_ktls.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci unit model-test bench model signoff-function

# unit testbenches
unit:
	bash tb/unit/run_ring.sh
	bash tb/unit/run_ghash.sh
	bash tb/unit/run_axil_regs.sh
	sh tb/unit/run_top_smoke.sh

model-test:
	python3 -m pytest -q model

# top-level testbench on its own, outside signoff
bench:
	bash tb/run_bench.sh

# protocol models, outside CI
model:
	bash model/murphi/run.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(NUM_CORES) --out build/signoff/function

ci: signoff-function model-test unit place flow-checks-fail check-floorplan check-floorplan-fails signoff-early
