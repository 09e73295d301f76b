# The kit's extra DRC rules on a top database, in a sign-off run of their own
#
# The top's sign-off configurations set extra_rules = false, because those
# rules run on one core for over an hour on the 7 mm2 outline. This target
# runs sign-off's DRC alone with a copy of the configuration that turns them
# on (written under the build folder, never kept), for the top
# (TOP_VARIANT=base) or the ECO top (TOP_VARIANT=eco1): about 82 minutes.

include $(PROJECT_ROOT)/scripts/top_variant.mk

DRC_EXTRA_LEVEL = pce_top$(TOP_SUFFIX)
DRC_EXTRA_DIR ?= $(CHECKS_DIR)/drc_extra$(TOP_SUFFIX)

.PHONY: drc-extra
drc-extra:
	@rm -rf $(DRC_EXTRA_DIR) && mkdir -p $(DRC_EXTRA_DIR)
	@test "$$(grep -c '^extra_rules = false$$' signoff/$(DRC_EXTRA_LEVEL).toml)" = 1 \
	  || { echo "drc-extra: signoff/$(DRC_EXTRA_LEVEL).toml does not set extra_rules = false exactly once"; exit 1; }
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DRC_EXTRA_LEVEL).toml > $(DRC_EXTRA_DIR)/$(DRC_EXTRA_LEVEL).toml
	@cd $(PROJECT_ROOT) && signoff run $(DRC_EXTRA_DIR)/$(DRC_EXTRA_LEVEL).toml -D build=$(BUILD_DIR) --only drc \
	  --out $(DRC_EXTRA_DIR)/run > $(DRC_EXTRA_DIR)/run.log 2>&1; code=$$?; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |note:|^SIGNOFF" $(DRC_EXTRA_DIR)/run.log; \
	  if [ $$code != 0 ] || ! grep -q '^PASS  drc' $(DRC_EXTRA_DIR)/run.log || grep -q 'extra rules were not run' $(DRC_EXTRA_DIR)/run.log; then \
	    echo "drc-extra: $(DRC_EXTRA_LEVEL) failed or did not run the extra rules, see $(DRC_EXTRA_DIR)/run.log"; exit 1; fi; \
	  echo "drc-extra: $(DRC_EXTRA_LEVEL) passed the kit's main and extra rules"
