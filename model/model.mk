# Murphi models

MODEL_BUILD ?= build/model
MODEL_RUN := sh model/run_model.sh

.PHONY: model model-faults

model:
	$(MODEL_RUN) messages model/stb_messages.m pass $(MODEL_BUILD)
	$(MODEL_RUN) pipeline_data model/stb_pipeline.m pass $(MODEL_BUILD)
	$(MODEL_RUN) pipeline_polling model/stb_pipeline.m pass $(MODEL_BUILD) 's/  POLLING: 0;/  POLLING: 1;/'

# Each broken rule must be caught
model-faults:
	$(MODEL_RUN) messages_flush_keeps_writes model/stb_messages.m fail $(MODEL_BUILD) 's/  FAULT: 0;/  FAULT: 1;/'
	$(MODEL_RUN) messages_free_early model/stb_messages.m fail $(MODEL_BUILD) 's/  FAULT: 0;/  FAULT: 2;/'
	$(MODEL_RUN) messages_no_pending_squash model/stb_messages.m fail $(MODEL_BUILD) 's/  FAULT: 0;/  FAULT: 3;/'
	$(MODEL_RUN) messages_drain_without_data model/stb_messages.m fail $(MODEL_BUILD) 's/  FAULT: 0;/  FAULT: 4;/'
	$(MODEL_RUN) messages_flush_beyond_moves_tail model/stb_messages.m fail $(MODEL_BUILD) 's/  FAULT: 0;/  FAULT: 5;/'
	$(MODEL_RUN) pipeline_hold_8 model/stb_pipeline.m fail $(MODEL_BUILD) 's/  HOLD: 16;/  HOLD: 8;/'
	$(MODEL_RUN) pipeline_hold_13 model/stb_pipeline.m fail $(MODEL_BUILD) 's/  HOLD: 16;/  HOLD: 13;/'
	$(MODEL_RUN) pipeline_window_from_free model/stb_pipeline.m fail $(MODEL_BUILD) 's/  FAULT: 0;/  FAULT: 1;/'
	$(MODEL_RUN) pipeline_no_pending_squash model/stb_pipeline.m fail $(MODEL_BUILD) 's/  FAULT: 0;/  FAULT: 2;/'
	$(MODEL_RUN) pipeline_drain_served_last model/stb_pipeline.m fail $(MODEL_BUILD) 's/  POLLING: 0;/  POLLING: 1;/' 's/  FAULT: 0;/  FAULT: 3;/'
