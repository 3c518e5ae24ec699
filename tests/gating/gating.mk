# Macro clock gating check (Verilator); the self-test must see the check fail
.PHONY: gating gating-selftest

gating:
	tests/gating/gating.sh

gating-selftest:
	tests/gating/gating.sh selftest
