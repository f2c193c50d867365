# Documents generated from the build

DOCS_BUILD ?= build

# Chain tables of the scan document, from the stitch lists and the layouts of
# both levels. Rerun after every stitch; it reads what the flow left and runs
# no layout step.
.PHONY: docs-scan
docs-scan:
	python3 scripts/docs/scan_tables.py --build $(DOCS_BUILD) --output doc/scan_chains.rst
