.PHONY: xcheck

xcheck:
	XCHECK_BUILD=$(BUILD)/xcheck tests/xcheck/run.sh
