# ----------------------------------------------------------------------------
# original_archive.mk: the original level's final database kept in the tree
# ----------------------------------------------------------------------------
#
# The ECO level starts from the original level's final database, which takes
# the original level's whole flow to build. archive/ keeps a compressed copy
# of it and of its netlist, with the checksums of the final database, DEF and
# netlist. make builds the original level from synthesis unless
# ORIGINAL_ARCHIVE=1 is given; then build/flow/6_final.odb, .def and .v come
# from archive/ and must match the stored checksums byte for byte.

ARCHIVE_DIR  := archive
ARCHIVE_ODB  := $(ARCHIVE_DIR)/levuka_tue_6_final.odb.xz
ARCHIVE_V    := $(ARCHIVE_DIR)/levuka_tue_6_final.v.xz
ARCHIVE_SUMS := $(ARCHIVE_DIR)/SHA256SUMS
ARCHIVE_WORK := $(BUILD)/archive

.PHONY: archive-original archive-check archive-check-selftest

# Restores the three files into FLOW_DIR. The DEF is written again from the
# database, as the final stage writes it. On a checksum miss all three are
# removed.
define archive_restore
	@mkdir -p $(FLOW_DIR)/logs
	@echo "archive: $(ARCHIVE_ODB) > $(FLOW_DIR)/6_final.odb"
	@xz -dc $(ARCHIVE_ODB) > $(FLOW_DIR)/6_final.odb && xz -dc $(ARCHIVE_V) > $(FLOW_DIR)/6_final.v \
	    && echo "read_db $(FLOW_DIR)/6_final.odb; write_def $(FLOW_DIR)/6_final.def" \
	        | openroad -exit -no_init -threads 1 > $(FLOW_DIR)/logs/archive_restore.log 2>&1 \
	    && (cd $(FLOW_DIR) && sha256sum -c $(abspath $(ARCHIVE_SUMS))) \
	    || { tail -n 20 $(FLOW_DIR)/logs/archive_restore.log; \
	         rm -f $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v; exit 1; }
endef

# Generator of archive/: compresses the built final database and netlist and
# stores the checksums of the database, DEF and netlist
archive-original: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(ARCHIVE_DIR)
	xz -T1 -9 -c $(FLOW_DIR)/6_final.odb > $(ARCHIVE_ODB).new && mv $(ARCHIVE_ODB).new $(ARCHIVE_ODB)
	xz -T1 -9 -c $(FLOW_DIR)/6_final.v > $(ARCHIVE_V).new && mv $(ARCHIVE_V).new $(ARCHIVE_V)
	cd $(FLOW_DIR) && sha256sum 6_final.odb 6_final.def 6_final.v > $(abspath $(ARCHIVE_SUMS))

# The archive against itself and the built final files: each compressed copy
# unpacks to the stored checksum, and the built files, where they exist,
# have the stored checksums
archive-check:
	@mkdir -p $(ARCHIVE_WORK)
	@status=0; \
	for name in odb v; do \
	    file=6_final.$$name; \
	    want=$$(awk -v f=$$file '$$2 == f { print $$1 }' $(ARCHIVE_SUMS)); \
	    test -n "$$want" || { echo "archive-check: FAIL, no checksum of $$file"; status=1; continue; }; \
	    got=$$(xz -dc $(ARCHIVE_DIR)/levuka_tue_$$file.xz | sha256sum | cut -d' ' -f1); \
	    if [ "$$got" = "$$want" ]; then echo "archive-check: $$file unpacks to $$want"; \
	    else echo "archive-check: FAIL, $$file unpacks to $$got, stored $$want"; status=1; fi; \
	done; \
	if [ -f $(FLOW_DIR)/6_final.odb ]; then \
	    (cd $(FLOW_DIR) && sha256sum -c $(abspath $(ARCHIVE_SUMS))) || { echo "archive-check: FAIL, the built final files differ from archive/"; status=1; }; \
	else echo "archive-check: no built final database to compare"; fi; \
	if [ $$status -eq 0 ]; then echo "archive-check: PASS"; else echo "archive-check: FAIL"; fi; \
	exit $$status

# A copy of the checksums with one digit of the database's changed must fail
archive-check-selftest:
	@mkdir -p $(ARCHIVE_WORK)/selftest
	@sed '1s/^0/1/;t;1s/^./0/' $(ARCHIVE_SUMS) > $(ARCHIVE_WORK)/selftest/SHA256SUMS
	@if cmp -s $(ARCHIVE_SUMS) $(ARCHIVE_WORK)/selftest/SHA256SUMS; then \
	    echo "archive-check-selftest: FAIL, the damaged copy equals the stored checksums"; exit 1; fi
	@if $(MAKE) --no-print-directory archive-check ARCHIVE_SUMS=$(ARCHIVE_WORK)/selftest/SHA256SUMS \
	        > $(ARCHIVE_WORK)/selftest/check.log 2>&1; then \
	    echo "archive-check-selftest: FAIL, the damaged checksums passed"; exit 1; fi
	@grep -q "^archive-check: FAIL, 6_final.odb unpacks to" $(ARCHIVE_WORK)/selftest/check.log \
	    || { echo "archive-check-selftest: FAIL, not failed on the database"; cat $(ARCHIVE_WORK)/selftest/check.log; exit 1; }
	@echo "archive-check-selftest: PASS, the damaged checksum of the database fails: $$(grep -m1 'unpacks to' $(ARCHIVE_WORK)/selftest/check.log)"
