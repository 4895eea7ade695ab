# LINE PEAK SOURCES
# Release 1.3's sources are release 1.2's with eco/line_peak.patch applied,
# in a copy under build/eco/source; rtl/, model/, tb/ and tests/ stay as
# released. The copy is written again when the patch or any source's content
# changes. Both grades may ask for it at once, so the check and the copy run
# under a lock.
ECO_SOURCE_DIR = build/eco/source
ECO_SOURCE_STAMP = build/eco/source.hash
ECO_SOURCE_INPUTS = eco/line_peak.patch eco/source.mk \
  $(sort $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*'))

eco-source: $(ECO_SOURCE_STAMP)

$(ECO_SOURCE_STAMP): FORCE
	@mkdir -p $(dir $@)
	@flock $@.lock sh -c '\
	  sha256sum $(ECO_SOURCE_INPUTS) > $@.new; \
	  if cmp -s $@.new $@ && [ -d $(ECO_SOURCE_DIR) ]; then rm -f $@.new; exit 0; fi; \
	  rm -rf $(ECO_SOURCE_DIR) $@ && mkdir -p $(ECO_SOURCE_DIR) && cp -r rtl model tb tests $(ECO_SOURCE_DIR)/ && \
	  find $(ECO_SOURCE_DIR) -name __pycache__ -prune -exec rm -rf {} + && \
	  patch -d $(ECO_SOURCE_DIR) -p1 -s -N --no-backup-if-mismatch -r - < eco/line_peak.patch && \
	  mv -f $@.new $@ && echo "line peak sources: patched copy written to $(ECO_SOURCE_DIR)"'
