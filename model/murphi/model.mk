# Murphi models of the ordering rules

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model/murphi
MODEL_RUN := $(MODEL_SOURCE)/run_model.sh

# Tile requests that meet in the tile port are checked at a smaller size,
# because three requests with four quads take far more than five minutes
MODEL_REQUEST_SIZE := QUADS=2 REQUESTS=3

# Each fault must give a counterexample. Faults 8 and 9 need a second and a
# third tile request, so they run at the request size.
MODEL_MESSAGE_FAULTS := 1 2 3 4
MODEL_PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9
MODEL_REQUEST_FAULTS := 8 9

.PHONY: model model-rumur

model-rumur:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }

model: model-rumur
	$(MODEL_RUN) $(MODEL_SOURCE)/ordering_messages.m $(MODEL_BUILD) pass
	$(MODEL_RUN) $(MODEL_SOURCE)/pick_pipeline.m $(MODEL_BUILD) pass
	$(MODEL_RUN) $(MODEL_SOURCE)/pick_pipeline.m $(MODEL_BUILD) pass CHECK_LIVENESS=1
	$(MODEL_RUN) $(MODEL_SOURCE)/pick_pipeline.m $(MODEL_BUILD) pass $(MODEL_REQUEST_SIZE)
	$(MODEL_RUN) $(MODEL_SOURCE)/pick_pipeline.m $(MODEL_BUILD) pass CHECK_LIVENESS=1 $(MODEL_REQUEST_SIZE)
	for fault in $(MODEL_MESSAGE_FAULTS); do \
	  $(MODEL_RUN) $(MODEL_SOURCE)/ordering_messages.m $(MODEL_BUILD) fail FAULT=$$fault || exit 1; \
	done
	for fault in $(MODEL_PIPELINE_FAULTS); do \
	  size=; \
	  case " $(MODEL_REQUEST_FAULTS) " in *" $$fault "*) size="$(MODEL_REQUEST_SIZE)" ;; esac; \
	  $(MODEL_RUN) $(MODEL_SOURCE)/pick_pipeline.m $(MODEL_BUILD) fail FAULT=$$fault $$size || exit 1; \
	done
	$(MODEL_RUN) $(MODEL_SOURCE)/pick_pipeline.m $(MODEL_BUILD) fail SHADER_BEATS=1
