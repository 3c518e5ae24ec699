# Murphi models of isolation ordering and of the flow table pipeline (outside CI)
#
# Each line is one run: the model, the run's name and what it must give, then the constants
# that differ from the model file. The runs that must fail keep the counterexamples behind
# doc/protocol_models.rst and tests/cases/model_*.txt reproducible.

MODEL_RUN := model/murphi/run_model.sh
MODEL_LOST := "no entry lost while its flow is isolated"
MODEL_SEQUENCE := "the sequence"

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	$(MODEL_RUN) isolation_order isolation_order pass
	$(MODEL_RUN) isolation_order isolation_retire_delay $(MODEL_LOST) RETIRE_DELAY=1
	$(MODEL_RUN) isolation_order isolation_hit_cancel $(MODEL_LOST) HIT_CANCEL=false
	$(MODEL_RUN) isolation_order isolation_drained_recheck pass DRAINED_RECHECK=false
	$(MODEL_RUN) table_pipeline table_pipeline pass
	$(MODEL_RUN) table_pipeline table_progress pass OTHER_CYCLES=false CHECK_PROGRESS=true
	$(MODEL_RUN) table_pipeline table_retire_at_write_slot pass RETIREMENT=1
	$(MODEL_RUN) table_pipeline table_retire_as_written $(MODEL_LOST) RETIREMENT=0 CHECK_REFERENCE=false
	$(MODEL_RUN) table_pipeline table_retire_conversion $(MODEL_LOST) CONVERT_ON_HIT=false
	$(MODEL_RUN) table_pipeline table_retire_seen $(MODEL_LOST) RETIREMENT=1 DROP_IF_SEEN=false
	$(MODEL_RUN) table_pipeline table_write_window $(MODEL_SEQUENCE) WINDOW=0
	$(MODEL_RUN) table_pipeline table_age_write_order $(MODEL_LOST) AGE_WRITE_FIRST=false
	$(MODEL_RUN) table_pipeline table_compare_cycle5 $(MODEL_SEQUENCE) COMPARE_CYCLE5=false
