# PROTOCOL MODELS

MODEL_BUILD := build/model
RUN_MODEL := scripts/run_model.sh

.PHONY: model model-link model-pipeline model-faults model-overlap

model: model-link model-pipeline

model-link:
	$(RUN_MODEL) model/link.m $(MODEL_BUILD)

model-pipeline:
	$(RUN_MODEL) model/pipeline.m $(MODEL_BUILD)

# SEEDED FAULTS
# Each edit puts back one rule as the interface note first gave it, or breaks
# one pipeline rule, and the run must stop on the check named last.

model-faults:
	$(RUN_MODEL) model/link.m $(MODEL_BUILD) stale_answer \
	    's/if m.tag = node\[e\].tag then/if true then/' \
	    'ACK beyond the last frame sent'
	$(RUN_MODEL) model/link.m $(MODEL_BUILD) init_to_answer \
	    's/    if node\[e\].state = RUN then/    if node[e].state != ANSWER then/' \
	    'ACK beyond the last frame sent'
	$(RUN_MODEL) model/link.m $(MODEL_BUILD) init_takes_data \
	    '/^  case DATA:/a\    assert node[e].state != INIT "data frame reaches an end in INIT";' \
	    'data frame reaches an end in INIT'
	$(RUN_MODEL) model/link.m $(MODEL_BUILD) err_beats_counted \
	    's/    node\[e\].held_good <= LIMIT_FULL/    node[e].held_good + node[e].held_bad <= LIMIT_FULL/' \
	    'switch core buffer within the credit limit'
	$(RUN_MODEL) model/pipeline.m $(MODEL_BUILD) no_drain_wait \
	    's/      if !admitting \& !adm_open \& staging_empty() then/      if !admitting then/' \
	    'bank asked twice in one cycle'
	$(RUN_MODEL) model/pipeline.m $(MODEL_BUILD) start_beside_sop \
	    's/      if !admitting \& !adm_open \& staging_empty() then/      if !admitting \& staging_empty() then/' \
	    'frame starts without its first beat'
	$(RUN_MODEL) model/pipeline.m $(MODEL_BUILD) cut_new_frame \
	    's/  if !rp_started then/  if !rp_started \& !chk_open then/' \
	    'frame starts without its first beat'
	$(RUN_MODEL) model/pipeline.m $(MODEL_BUILD) keep_cut_reads \
	    's/      read\[k\].discard := true;/      read[k].discard := false;/' \
	    'frame out of sequence order'

# OVERLAPPING RESETS
# Core and link resets of one end asserted together step the restart tag as a
# core reset does, which the CORE_RESET run covers. The seeded fault clears it
# instead, as power-up would, and must stop on the stale ANSWER that this lets
# through.

model-overlap:
	$(RUN_MODEL) model/link.m $(MODEL_BUILD) overlap_clears_tag \
	    's/  OVERLAP_RESET : false;/  OVERLAP_RESET : true;/; s/node\[e\].tag := (node\[e\].tag + 1) % TAG_MOD;  -- both pins step it too/node[e].tag := node[e].zero_tag;/' \
	    'ACK beyond the last frame sent'
