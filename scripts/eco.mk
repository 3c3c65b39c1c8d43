# Release 1.4 is an ECO of the routed 1.3 top. The patches in eco/ apply to a copy of the 1.3 sources,
# and the copy is brought up to date by content, so that a later stage reruns only when a patched file
# really changes.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/constraints.patch eco/tb.patch)
ECO_SOURCES = $(shell find rtl tb constraints -type f)

.PHONY: eco-src

eco-src: $(ECO_SRC)/sources.sha

$(ECO_SRC)/sources.sha: FORCE
	rm -rf $(ECO)/src.new && mkdir -p $(ECO)/src.new $(ECO_SRC)
	cp -r rtl tb constraints $(ECO)/src.new/
	for patch in $(ECO_PATCHES); do patch -d $(ECO)/src.new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	rsync -rc --delete --exclude sources.sha $(ECO)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO)/src.new
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES),eco sources)
