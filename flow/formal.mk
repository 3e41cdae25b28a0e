# MUTANT EQUIVALENCE
# Every task runs on its own, one after another, and the target fails if any task ends with another
# status than expected (a timeout or an error included).

FORMAL_SOURCES = build/formal/src

mutant-equivalence-sources:
	rm -rf $(FORMAL_SOURCES)
	python3 tests/formal/make_sources.py rtl $(FORMAL_SOURCES)

mutant-equivalence: mutant-equivalence-sources
	@echo "== mutant-equivalence" >> build/formal/results.txt
	@failed=0; \
	for run in m92:prove m92:cover m107:prove m12:prove m12:cover m103:prove m103:cover; do \
	  tests/formal/run_sby.sh PASS $${run%%:*} $${run#*:} || failed=1; \
	done; \
	exit $$failed

mutant-equivalence-bad: mutant-equivalence-sources
	@echo "== mutant-equivalence-bad" >> build/formal/results.txt
	@failed=0; \
	for run in m92:bad m107:bad m12:wrong_copy m12:open_entry m103:bad m103:no_deadline; do \
	  tests/formal/run_sby.sh FAIL $${run%%:*} $${run#*:} || failed=1; \
	done; \
	exit $$failed

.PHONY: mutant-equivalence-sources mutant-equivalence mutant-equivalence-bad
