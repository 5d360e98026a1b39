# content stamps: a stage runs again only when the bytes of its inputs or its settings change,
# never because a file is newer. $(1) lists the input files, $(2) the names of the settings.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's/ .*//'; printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
