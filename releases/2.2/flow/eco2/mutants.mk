# RELEASE 2.1: HAND-MADE MUTANTS OF SEQ_DONE
# Each patch in tests/mutants/seq_done breaks the flag in a copy of the
# patched sources. The sequencer run must pass on the copy without a patch,
# and fail on each patch, with a first error that matches the pattern of its
# line in cases.txt: a read of STATUS whose bit 24 differs from the model's.
SEQ_DONE_MUTANT_SOURCE ?= tests/mutants/seq_done
SEQ_DONE_MUTANT_DIR ?= $(ECO2_BUILD)/mutants
SEQ_DONE_MUTANT_RUN := +test=sequencer +seed=4

# $(call seq_done_sources,COPY FOLDER,FILE LIST)
# The design's and bench's files, taken from the copy, then the cell models
# of the kit cells in the RTL and the run's plusargs.
seq_done_sources = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print("\n".join(name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"] + design["bench"]["files"]))' \
  $(ECO2_DESIGN) $(ECO2_SRC)/ $(1)/ > $(2) && printf '%s\n' $(LATENCY_CELLS) $(SEQ_DONE_MUTANT_RUN) >> $(2)

.PHONY: check-seq-done-mutants

check-seq-done-mutants: $(ECO2_DESIGN)
	rm -rf $(SEQ_DONE_MUTANT_DIR) && mkdir -p $(SEQ_DONE_MUTANT_DIR)
	cp -R $(ECO2_SRC) $(SEQ_DONE_MUTANT_DIR)/base
	$(call seq_done_sources,$(SEQ_DONE_MUTANT_DIR)/base,$(SEQ_DONE_MUTANT_DIR)/base.f)
	@($(call simulate,$(SEQ_DONE_MUTANT_DIR)/base.f,lowari_edc_tb,1,$(SEQ_DONE_MUTANT_DIR)/base.log)) && \
	  grep -q "^BENCH PASS" $(SEQ_DONE_MUTANT_DIR)/base.log || \
	  { echo "the sequencer run fails without a mutant, so the mutants show nothing"; exit 1; }
	@echo "base: the sequencer run passes"
	@status=0; \
	while read -r name pattern; do \
	  copy=$(SEQ_DONE_MUTANT_DIR)/$$name; log=$$copy.log; \
	  cp -R $(ECO2_SRC) $$copy; \
	  patch -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch -s < $(SEQ_DONE_MUTANT_SOURCE)/$$name.patch || \
	    { echo "$$name: the patch does not apply"; status=1; continue; }; \
	  $(call seq_done_sources,$$copy,$$copy.f); \
	  if ($(call simulate,$$copy.f,lowari_edc_tb,1,$$log)) > /dev/null && grep -q "^BENCH PASS" $$log; then \
	    echo "$$name: the sequencer run passes the mutant"; status=1; continue; fi; \
	  first=$$(grep -m 1 "^ERROR" $$log); \
	  case "$$first" in \
	    $$pattern) echo "$$name: the sequencer run fails, as it must: $$first";; \
	    *) echo "$$name: the sequencer run fails, but its first error does not match '$$pattern': $$first"; status=1;; \
	  esac; \
	done < $(SEQ_DONE_MUTANT_SOURCE)/cases.txt; \
	exit $$status
