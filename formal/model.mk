FORMAL_DIR ?= formal
FORMAL_BUILD ?= build/formal
MODEL_PYTHON ?= python3
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

# MESSAGE MODEL
exchange.deadlock := stuck

exchange_k2.model := exchange
exchange_k2.set :=
exchange_k2.expect := pass

exchange_k2_chunks3.model := exchange
exchange_k2_chunks3.set := CHUNKS=3
exchange_k2_chunks3.expect := pass

exchange_k3.model := exchange
exchange_k3.set := RANKS=8 ROUNDS=3 MIDDLE_ROUNDS=3 CHUNKS=1 WINDOW=1 SLOTS=5
exchange_k3.expect := pass

exchange_k1.model := exchange
exchange_k1.set := RANKS=2 ROUNDS=1 MIDDLE_ROUNDS=1 CHUNKS=3
exchange_k1.expect := pass

exchange_back_to_back.model := exchange
exchange_back_to_back.set := OPERATIONS=3 MIDDLE_ROUNDS=1
exchange_back_to_back.expect := pass

exchange_slots7.model := exchange
exchange_slots7.set := SLOTS=7
exchange_slots7.expect := pass

# Each of these must fail with the given error.
exchange_grant_after_merge.model := exchange
exchange_grant_after_merge.set := GRANT_AHEAD=false CHUNKS=1
exchange_grant_after_merge.expect := deadlock

exchange_k1_early_merge.model := exchange
exchange_k1_early_merge.set := RANKS=2 ROUNDS=1 MIDDLE_ROUNDS=1 CHUNKS=3 READ_GUARD=false
exchange_k1_early_merge.expect := slot freed while still read

exchange_k2_early_merge.model := exchange
exchange_k2_early_merge.set := READ_GUARD=false CHUNKS=1
exchange_k2_early_merge.expect := deadlock

exchange_later_grant_dropped.model := exchange
exchange_later_grant_dropped.set := OPERATIONS=3 MIDDLE_ROUNDS=1 CHUNKS=1 HOLD_LATER=false
exchange_later_grant_dropped.expect := deadlock

exchange_slots6.model := exchange
exchange_slots6.set := SLOTS=6
exchange_slots6.expect := deadlock

exchange_k3_slots4.model := exchange
exchange_k3_slots4.set := RANKS=8 ROUNDS=3 MIDDLE_ROUNDS=3 CHUNKS=1 WINDOW=1 SLOTS=4
exchange_k3_slots4.expect := deadlock

# PIPELINE MODEL
pipeline.deadlock := stuttering

pipeline_k2.model := pipeline
pipeline_k2.set :=
pipeline_k2.expect := pass

pipeline_k1.model := pipeline
pipeline_k1.set := ROUNDS=1 CHUNKS=3
pipeline_k1.expect := pass

pipeline_window.model := pipeline
pipeline_window.set := CHUNKS=3 FRAMER_BUFFER=1 HOST_BUFFER=1
pipeline_window.expect := pass

pipeline_queue2.model := pipeline
pipeline_queue2.set := QUEUE=2
pipeline_queue2.expect := pass

pipeline_shared_residue.model := pipeline
pipeline_shared_residue.set := SPLIT_RESIDUES=false
pipeline_shared_residue.expect := deadlock

# RUNS
MODEL_RUNS := exchange_k2 exchange_k2_chunks3 exchange_k3 exchange_k1 exchange_back_to_back \
  exchange_slots7 exchange_grant_after_merge exchange_k1_early_merge exchange_k2_early_merge \
  exchange_later_grant_dropped exchange_slots6 exchange_k3_slots4 \
  pipeline_k2 pipeline_k1 pipeline_window pipeline_queue2 pipeline_shared_residue

.PHONY: model
model:
	@failed=0; \
	$(foreach run,$(MODEL_RUNS),$(MODEL_PYTHON) $(FORMAL_DIR)/run_model.py \
	  --name $(run) --model $(FORMAL_DIR)/$($(run).model).m --build $(FORMAL_BUILD) \
	  --expect '$($(run).expect)' --deadlock $($($(run).model).deadlock) \
	  --threads $(MODEL_THREADS) --timeout $(MODEL_TIMEOUT) \
	  --rumur $(MODEL_RUMUR) --cc $(MODEL_CC) --cflags '$(MODEL_CFLAGS)' \
	  $($(run).set) || failed=1; ) \
	exit $$failed
