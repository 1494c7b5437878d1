# Every level's netlist and final DEF, and the speed grade's settings stamps, against release
# 1.6's digests.
# The levels are read, never built from here.

DIGESTS := python3 tools/digests.py
DIGESTS_BUILD ?= build
DIGESTS_TEST ?= build/digests_test

.PHONY: check-digests test-check-digests

check-digests:
	$(DIGESTS) check --build $(DIGESTS_BUILD)

# The check must fail on the base's netlist, revision 2's DEF or the speed grade's DEF with one
# byte changed, on a missing ECO DEF, on a settings stamp with another thread count and on the
# speed grade's settings file stamped with other content. Each case runs on a scratch
# build of links to the real files, with one of them replaced.
DIGESTS_LINKS := vamos_mud/synth.v vamos_mud/10_fill.def vamos_mud/stamps/settings/synth.txt \
	vamos_mud/stamps/settings/layout.txt vamos_mud_eco/synth.v vamos_mud_eco/e3_fill.def \
	vamos_mud_rev2/synth.v vamos_mud_rev2/10_fill.def vamos_mud_rev2/stamps/settings/synth.txt \
	vamos_mud_rev2/stamps/settings/layout.txt vamos_mud_rev2_156/synth.v vamos_mud_rev2_156/10_fill.def \
	vamos_mud_rev2_156/stamps/settings/synth.txt vamos_mud_rev2_156/stamps/settings/layout.txt \
	vamos_mud_rev2_156/stamps/flow/rev2_156/config.tcl.sha vamos_mud_rev2_156/stamps/flow/rev2_156/stage.tcl.sha \
	vamos_mud_rev2_156/stamps/flow/rev2_156/clock_tree.tcl.sha vamos_mud_rev2_156/stamps/tools/layout_overlay.sh.sha \
	vamos_mud_rev2_156/stamps/constraints/vamos_mud_rev2_156.sdc.sha vamos_mud_rev2_156_compact/synth.v \
	vamos_mud_rev2_156_compact/10_fill.def vamos_mud_rev2_156_compact/stamps/settings/synth.txt \
	vamos_mud_rev2_156_compact/stamps/settings/layout.txt
define digests_scratch
rm -rf $(DIGESTS_TEST)/$(1)
for file in $(DIGESTS_LINKS); do \
    mkdir -p $(DIGESTS_TEST)/$(1)/$$(dirname $$file); \
    ln -s $(abspath $(DIGESTS_BUILD))/$$file $(DIGESTS_TEST)/$(1)/$$file; done
endef

test-check-digests:
	rm -rf $(DIGESTS_TEST)
	mkdir -p $(DIGESTS_TEST)

	$(call digests_scratch,changed)
	rm $(DIGESTS_TEST)/changed/vamos_mud/synth.v
	cp $(DIGESTS_BUILD)/vamos_mud/synth.v $(DIGESTS_TEST)/changed/vamos_mud/synth.v
	printf '~' | dd of=$(DIGESTS_TEST)/changed/vamos_mud/synth.v bs=1 seek=100000 conv=notrunc status=none
	! cmp -s $(DIGESTS_BUILD)/vamos_mud/synth.v $(DIGESTS_TEST)/changed/vamos_mud/synth.v
	! $(DIGESTS) check --build $(DIGESTS_TEST)/changed > $(DIGESTS_TEST)/changed.log 2>&1
	grep -q "^FAIL vamos_mud/synth.v sha256 $$(sha256sum < $(DIGESTS_TEST)/changed/vamos_mud/synth.v | cut -c1-64), release table has " \
		$(DIGESTS_TEST)/changed.log
	grep -q '^DIGESTS FAIL' $(DIGESTS_TEST)/changed.log

	$(call digests_scratch,rev2)
	rm $(DIGESTS_TEST)/rev2/vamos_mud_rev2/10_fill.def
	cp $(DIGESTS_BUILD)/vamos_mud_rev2/10_fill.def $(DIGESTS_TEST)/rev2/vamos_mud_rev2/10_fill.def
	printf '~' | dd of=$(DIGESTS_TEST)/rev2/vamos_mud_rev2/10_fill.def bs=1 seek=40000000 conv=notrunc status=none
	! cmp -s $(DIGESTS_BUILD)/vamos_mud_rev2/10_fill.def $(DIGESTS_TEST)/rev2/vamos_mud_rev2/10_fill.def
	! $(DIGESTS) check --build $(DIGESTS_TEST)/rev2 > $(DIGESTS_TEST)/rev2.log 2>&1
	grep -q "^FAIL vamos_mud_rev2/10_fill.def sha256 $$(sha256sum < $(DIGESTS_TEST)/rev2/vamos_mud_rev2/10_fill.def | cut -c1-64), release table has " \
		$(DIGESTS_TEST)/rev2.log
	grep -q '^DIGESTS FAIL' $(DIGESTS_TEST)/rev2.log

	$(call digests_scratch,speed)
	rm $(DIGESTS_TEST)/speed/vamos_mud_rev2_156/10_fill.def
	cp $(DIGESTS_BUILD)/vamos_mud_rev2_156/10_fill.def $(DIGESTS_TEST)/speed/vamos_mud_rev2_156/10_fill.def
	printf '~' | dd of=$(DIGESTS_TEST)/speed/vamos_mud_rev2_156/10_fill.def bs=1 seek=40000000 conv=notrunc status=none
	! cmp -s $(DIGESTS_BUILD)/vamos_mud_rev2_156/10_fill.def $(DIGESTS_TEST)/speed/vamos_mud_rev2_156/10_fill.def
	! $(DIGESTS) check --build $(DIGESTS_TEST)/speed > $(DIGESTS_TEST)/speed.log 2>&1
	grep -q "^FAIL vamos_mud_rev2_156/10_fill.def sha256 $$(sha256sum < $(DIGESTS_TEST)/speed/vamos_mud_rev2_156/10_fill.def | cut -c1-64), release table has " \
		$(DIGESTS_TEST)/speed.log
	grep -q '^DIGESTS FAIL' $(DIGESTS_TEST)/speed.log

	$(call digests_scratch,overlay)
	rm $(DIGESTS_TEST)/overlay/vamos_mud_rev2_156/stamps/flow/rev2_156/config.tcl.sha
	{ printf '# changed\n'; cat flow/rev2_156/config.tcl; } | sha256sum | sed 's|-$$|flow/rev2_156/config.tcl|' \
		> $(DIGESTS_TEST)/overlay/vamos_mud_rev2_156/stamps/flow/rev2_156/config.tcl.sha
	! $(DIGESTS) check --build $(DIGESTS_TEST)/overlay > $(DIGESTS_TEST)/overlay.log 2>&1
	grep -q '^FAIL vamos_mud_rev2_156/stamps/flow/rev2_156/config.tcl.sha sha256 ' $(DIGESTS_TEST)/overlay.log

	$(call digests_scratch,missing)
	rm $(DIGESTS_TEST)/missing/vamos_mud_eco/e3_fill.def
	! $(DIGESTS) check --build $(DIGESTS_TEST)/missing > $(DIGESTS_TEST)/missing.log 2>&1
	grep -q '^FAIL vamos_mud_eco/e3_fill.def: missing' $(DIGESTS_TEST)/missing.log

	$(call digests_scratch,settings)
	rm $(DIGESTS_TEST)/settings/vamos_mud/stamps/settings/layout.txt
	sed '1s/^threads [0-9]*/threads 1/' $(DIGESTS_BUILD)/vamos_mud/stamps/settings/layout.txt \
		> $(DIGESTS_TEST)/settings/vamos_mud/stamps/settings/layout.txt
	! $(DIGESTS) check --build $(DIGESTS_TEST)/settings > $(DIGESTS_TEST)/settings.log 2>&1
	grep -q '^FAIL settings vamos_mud/stamps/settings/layout.txt: the build was made under other settings, threads 1 ' \
		$(DIGESTS_TEST)/settings.log

	@echo "test-check-digests: the check fails on the base's synth.v with byte 100000 changed, on revision 2's and the speed grade's 10_fill.def with byte 40000000 changed, on the speed grade's settings stamped with other content, on a missing ECO DEF and on a layout stamp of threads 1"
