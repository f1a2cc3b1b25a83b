# Landing tests

.PHONY: test
test:
	THREADS=$(THREADS) scripts/test_steps.sh
