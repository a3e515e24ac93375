DOC_SOURCES := $(wildcard doc/*.rst)
DOC_BUILD := $(BUILD)/doc

.PHONY: doc
doc:
	@test -n "$(DOC_SOURCES)" || { echo "doc: no .rst files in doc/" >&2; exit 1; }
	@python3 -c "import docutils" 2>/dev/null || { echo "doc: python3 has no docutils, so the pages cannot be checked" >&2; exit 1; }
	@mkdir -p $(DOC_BUILD)
	@for source in $(DOC_SOURCES); do \
	  python3 -m docutils --halt=warning --report=warning --exit-status=warning \
	    $$source $(DOC_BUILD)/$$(basename $$source .rst).html || { echo "doc: $$source failed" >&2; exit 1; }; \
	done
	@echo "doc: $(words $(DOC_SOURCES)) pages parsed"

# The bump table in the integration notes, from the committed bump map and the top's layout.
.PHONY: doc-bumps
doc-bumps:
	scripts/bump_map signoff/fvc_top.bumps.toml $(BUILD)/fvc_top/out/final.odb --table doc/bump_table.rst
