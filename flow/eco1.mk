# Release 1.1: the BYPASSED counter as a functional ECO on the released top layout.
# The released RTL, bench and flow stay as they are. The ECO's RTL and bench
# changes are patches in eco/, applied here to copies under $(ECO_BUILD).

ECO_BUILD := $(BUILD)/cpe_eco1
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco1-src

# Patched copies of rtl/ and tb/. Only files whose content changes are written,
# so that builds that read the copies see their dates move only on a change.
eco1-src:
	@rm -rf $(ECO_BUILD)/src.new
	@mkdir -p $(ECO_BUILD)/src.new
	@cp -r rtl tb $(ECO_BUILD)/src.new/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/src.new < $$patch_file || { echo "eco1-src: $$patch_file does not apply"; exit 1; }; \
	done
	@find $(ECO_BUILD)/src.new -name '*.orig' -o -name '*.rej' | grep -q . && { echo "eco1-src: patch left .orig or .rej files"; exit 1; } || true
	@for dir in rtl tb; do \
	  mkdir -p $(ECO_BUILD)/$$dir; \
	  (cd $(ECO_BUILD)/src.new && find $$dir -type f) | while read -r file; do \
	    mkdir -p $(ECO_BUILD)/$$(dirname $$file); \
	    cmp -s $(ECO_BUILD)/src.new/$$file $(ECO_BUILD)/$$file || cp $(ECO_BUILD)/src.new/$$file $(ECO_BUILD)/$$file; \
	  done; \
	  (cd $(ECO_BUILD) && find $$dir -type f) | while read -r file; do \
	    test -f $(ECO_BUILD)/src.new/$$file || rm -f $(ECO_BUILD)/$$file; \
	  done; \
	done
	@rm -rf $(ECO_BUILD)/src.new
	@echo "eco1-src: $(ECO_BUILD)/rtl and $(ECO_BUILD)/tb patched by $(ECO_PATCHES)"
