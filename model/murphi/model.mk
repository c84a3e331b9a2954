# Murphi models of the match unit and packetizer protocol, run outside CI

MURPHI_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model model-bugs

model:
	bash $(MURPHI_DIR)run_models.sh

# Every planted bug must make its model fail.
model-bugs:
	for bug in BUG_NO_RESET_FLAG BUG_KEEP_ISSUE BUG_FORGET_PRESENTED BUG_ONE_TX_CREDIT; do \
	  bash $(MURPHI_DIR)run_models.sh --model crr_messages --bug $$bug || exit 1; \
	done
	for bug in BUG_NO_BYPASS BUG_REGISTERED_WRITE BUG_EARLY_HEADER BUG_READY_MARGIN BUG_NO_RESET_FLAG; do \
	  bash $(MURPHI_DIR)run_models.sh --model crr_match_pipeline --bug $$bug || exit 1; \
	done
