# Four-state reset check (Icarus); the self-test must see the check fail
.PHONY: xprop xprop-selftest

xprop:
	scripts/xprop.sh

xprop-selftest:
	scripts/xprop.sh selftest
