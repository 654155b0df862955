# ------------------------------------------------------------------
# compact_checks.mk
# Floorplan self-test of the compact derivative
# ------------------------------------------------------------------

COMPACT_BUILD    ?= build/zaniah_compact
COMPACT_SETTINGS ?= flow/settings_compact.tcl
COMPACT_CHECKS   ?= $(COMPACT_BUILD)/checks

.PHONY: compact-floorplan-selftest

# ------------------------------------------------------------------
# Floorplan self-test
# ------------------------------------------------------------------
# The first idle spare flop takes the clock of the first other scan
# flop, so it is a scan flop on no chain. Its pin leaves the tie net
# and joins that flop's clock net, and the routing is left as it is.
# The DEF is edited line by line, because a pattern over the whole
# file takes perl many minutes on a layout with fillers.
IDLE_SPARE_FLOP = $$net = $$1 if /^ *- (\S+)/; \
                  next unless $$net =~ /^(spare_\w+)_tie$$/; \
                  my $$group = $$1; \
                  if (/\( (\Q$$group\E_sdf\d+) CLK \)/) { print "$$1\n"; exit }

MOVE_CLOCK_PIN  = $$untied += s/ \( \Q$$ENV{FLOP}\E CLK \)//; \
                  $$clocked += s/(\( \Q$$ENV{OWNER}\E CLK \))/$$1 ( $$ENV{FLOP} CLK )/; \
                  END { if ($$untied != 1 || $$clocked != 1) { print STDERR "$$ENV{FLOP} CLK moved $$untied times, $$ENV{OWNER} CLK found $$clocked times\n"; $$? = 1 } }

compact-floorplan-selftest: private CHECKS = $(COMPACT_CHECKS)
compact-floorplan-selftest: $(COMPACT_BUILD)/spared.def
	@mkdir -p $(CHECKS)
	flop=$$(perl -ne '$(IDLE_SPARE_FLOP)' $<); \
	  owner=$$(awk '$$1 == "-" && $$3 ~ /^SDF/ && $$2 !~ /^spare_/ { print $$2; exit }' $<); \
	  test -n "$$flop" -a -n "$$owner" || { echo "FAIL compact-floorplan-selftest: no idle spare flop or scan flop in $<"; exit 1; }; \
	  echo "$$flop CLK joins the clock net of $$owner"; \
	  FLOP=$$flop OWNER=$$owner perl -pe '$(MOVE_CLOCK_PIN)' $< > $(CHECKS)/clocked_spare.def
	$(call expect_failure,compact-floorplan-selftest,GRADE_SETTINGS=$(COMPACT_SETTINGS) python3 scripts/check_floorplan.py \
	  --floorplan $(COMPACT_BUILD)/1_floorplan.def $(CHECKS)/clocked_spare.def,FAIL 1 scan flops are on no chain)
