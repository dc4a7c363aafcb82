# PATCHED SOURCES
# The ECO's RTL, testbench and cases are the committed tree of HEAD with the
# patch applied, in a copy, so that the frozen files stay as they are. The
# copy is made again only when HEAD's tree or the patch changes in content,
# and a file whose content did not change keeps its date. A patch that does
# not apply exactly stops the build and leaves the last copy as it was.
ECO_SOURCE := build/eco/src
ECO_PATCH := eco/bist_entry.patch
ECO_SOURCE_DIGEST := build/eco/src.sha256
ECO_SOURCE_LOG := build/eco/src_patch.log

.PHONY: eco-source FORCE
FORCE:

eco-source: $(ECO_SOURCE_DIGEST)

$(ECO_SOURCE_DIGEST): FORCE
	@set -eo pipefail; \
	mkdir -p $(dir $@); \
	{ git rev-parse 'HEAD^{tree}'; sha256sum $(ECO_PATCH); } > $@.new; \
	if [ -d $(ECO_SOURCE) ] && cmp -s $@.new $@; then \
		rm $@.new; \
		echo "eco-source: $(ECO_SOURCE) is up to date"; \
		exit 0; \
	fi; \
	rm -rf $(ECO_SOURCE).new; \
	mkdir -p $(ECO_SOURCE).new; \
	git archive HEAD | tar -x -C $(ECO_SOURCE).new; \
	if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --dry-run \
			-d $(ECO_SOURCE).new -i $(abspath $(ECO_PATCH)) > $(ECO_SOURCE_LOG) 2>&1; then \
		cat $(ECO_SOURCE_LOG); \
		echo "eco-source: FAILED, $(ECO_PATCH) does not apply cleanly to HEAD"; \
		rm -rf $(ECO_SOURCE).new $@.new; \
		exit 1; \
	fi; \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
		-d $(ECO_SOURCE).new -i $(abspath $(ECO_PATCH)) >> $(ECO_SOURCE_LOG) 2>&1; \
	mkdir -p $(ECO_SOURCE); \
	rsync -r --checksum --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/; \
	rm -rf $(ECO_SOURCE).new; \
	mv $@.new $@; \
	echo "eco-source: $(ECO_PATCH) applied to HEAD in $(ECO_SOURCE)"
