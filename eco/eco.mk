# ECO revision of the engine: a script on the base database, with its own results in build/engine_eco.
# The stages are in eco/stages.mk; each target first brings the base revision up to date.

.PHONY: eco-route eco-final eco-gds eco-timing eco-views eco-equiv eco-frozen eco-signoff eco-crosstalk eco-readings eco-sessions

eco-route eco-final eco-gds eco-timing eco-views eco-equiv eco-frozen eco-signoff eco-crosstalk eco-readings eco-sessions: engine-final
	$(MAKE) --no-print-directory -f eco/stages.mk $(patsubst eco-%,%,$@)
