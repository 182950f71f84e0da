# ============================================================================
# base_build.mk
# Base build and views against release 1.4
# ============================================================================

.PHONY: release-1.4-checksums check-base-build check-base-views

# The base's RTL has changed since release 1.5 (commit 8e6d3b3), the last
# commit whose base equals release 1.4. These targets pass there and are
# part of no other target.

# RELEASE_1_4 and RELEASE_1_4_COMMIT are set in released_bench.mk
RELEASE_1_4_SUMS   = $(RELEASE_1_4)/build.sha256
RELEASE_1_4_VIEWS  = $(RELEASE_1_4)/handoff.sha256
RELEASE_1_4_TABLE  = doc/release.rst
BASE_BUILD_FILES   = build/synth/dwc_engine.v build/layout/place/dwc_engine.def
BASE_ROUTED_FILE   = build/layout/final/dwc_engine.def
BASE_BUILD_THREADS = 4
BASE_VIEWS_THREADS = 8

# ----------------------------------------------------------------------------
# Checksum comparisons
# ----------------------------------------------------------------------------
# $(call compare_build_file,CHECK,NAME): the file NAME of the default build
# folder, looked up under BUILD, against its line in RELEASE_1_4_SUMS. Sets
# status to 1 when they differ.
compare_build_file = \
  want=$$(awk -v name=$(2) '$$2 == name { print $$1 }' $(RELEASE_1_4_SUMS)); \
  file=$(patsubst build/%,$(BUILD)/%,$(2)); \
  if [ -z "$$want" ]; then \
    echo "$(1): FAIL, $(RELEASE_1_4_SUMS) has no checksum of $(2)"; status=1; \
  elif [ ! -f $$file ]; then \
    echo "$(1): FAIL, $$file is missing"; status=1; \
  else \
    seen=$$(sha256sum < $$file | cut -d' ' -f1); \
    if [ "$$seen" = "$$want" ]; then \
      echo "$(1): $$file equals release 1.4"; \
    else \
      echo "$(1): FAIL, $$file differs from release 1.4 (sha256 $$seen, release $$want)"; status=1; \
    fi; \
  fi;

# $(call compare_views,CHECK,SEEN,SOURCE) reads the wanted checksums on its
# input and names every view of the list SEEN that differs, is missing or
# is extra. A wanted checksum may be only the leading digits. Lines that do
# not start with a checksum are skipped.
compare_views = awk -v check='$(1)' -v seen='$(2)' -v source='$(3)' ' \
  BEGIN { \
    while ((found = (getline line < seen)) > 0) { \
      split(line, field, " "); \
      if (field[1] !~ /^[0-9a-f]+$$/ || field[2] == "") continue; \
      sums[field[2]] = field[1]; order[++count] = field[2]; \
    } \
    if (found < 0) { print check ": FAIL, " seen " cannot be read"; failed = 1 } \
  } \
  $$1 !~ /^[0-9a-f]+$$/ || NF < 2 { next } \
  { \
    wanted[$$2] = 1; listed++; \
    if (!($$2 in sums)) { print check ": FAIL, view " $$2 " is missing"; failed = 1 } \
    else if (length($$1) < 16 || substr(sums[$$2], 1, length($$1)) != $$1) { \
      print check ": FAIL, view " $$2 " differs from " source " (sha256 " sums[$$2] ", release " $$1 ")"; failed = 1 } \
    else equal++; \
  } \
  END { \
    if (!listed) { print check ": FAIL, no checksum of " source " was read"; failed = 1 } \
    for (i = 1; i <= count; i++) if (!(order[i] in wanted)) { \
      print check ": FAIL, view " order[i] " is extra, " source " has no such view"; failed = 1 } \
    if (!failed) print check ": " equal " views of " seen " equal " source; \
    exit failed \
  }'

# $(call view_table,FILE): the rows of the release notes table "Views of
# release 1.4" as lines of the leading digits and the view's name
view_table = awk '$$0 == "Views of release 1.4" { inside = 1; next } \
  inside && rows && /^[-=]+$$/ { exit } \
  inside && $$1 ~ /^``.+``$$/ && length($$2) == 16 && $$2 ~ /^[0-9a-f]+$$/ { \
    gsub(/`/, "", $$1); print $$2, $$1; rows++ }' $(1)

# ----------------------------------------------------------------------------
# Checksums of release 1.4
# ----------------------------------------------------------------------------
# The release commit is checked out in a worktree of its own and built there
# by its own Makefile, in its own build folder, to placement at four threads
# and on to the hand-off views at eight. Variables given on this command
# line are cleared first, because the release's Makefile would take them
# from the environment. The views must agree with the table of the release
# notes before any checksum file is written.
RELEASE_1_4_WORKTREE ?= $(BUILD)/release_1_4/worktree
RELEASE_1_4_HANDOFF   = $(RELEASE_1_4_WORKTREE)/build/handoff
RELEASE_1_4_CLEARED   = MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL \
                        $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
release_1_4_make      = cd $(RELEASE_1_4_WORKTREE) && env $(addprefix -u ,$(RELEASE_1_4_CLEARED)) $(MAKE) BUILD=build

release-1.4-checksums:
	@set -e; \
	  commit=$$(git rev-parse --verify $(RELEASE_1_4_COMMIT)^{commit}); \
	  if [ ! -e $(RELEASE_1_4_WORKTREE) ]; then \
	    mkdir -p $(dir $(RELEASE_1_4_WORKTREE)); \
	    git worktree add --detach $(RELEASE_1_4_WORKTREE) $$commit; \
	  fi; \
	  test "$$(git -C $(RELEASE_1_4_WORKTREE) rev-parse HEAD)" = "$$commit" \
	    || { echo "release-1.4-checksums: $(RELEASE_1_4_WORKTREE) is not at $(RELEASE_1_4_COMMIT)"; exit 1; }; \
	  test -z "$$(git -C $(RELEASE_1_4_WORKTREE) status --porcelain)" \
	    || { echo "release-1.4-checksums: $(RELEASE_1_4_WORKTREE) has local changes"; exit 1; }
	$(release_1_4_make) THREADS=$(BASE_BUILD_THREADS) place
	$(release_1_4_make) THREADS=$(BASE_VIEWS_THREADS) handoff

	@$(call view_table,$(RELEASE_1_4_TABLE)) \
	  | $(call compare_views,release-1.4-checksums,$(RELEASE_1_4_HANDOFF)/SHA256SUMS,the release notes table)

	@mkdir -p $(dir $(RELEASE_1_4_SUMS))
	@{ echo "# SHA-256 of the synthesized netlist, placed DEF and routed DEF of release 1.4 (commit $(RELEASE_1_4_COMMIT))"; \
	   echo "# Generated by make release-1.4-checksums, placed at $(BASE_BUILD_THREADS) threads and routed at $(BASE_VIEWS_THREADS)"; \
	   cd $(RELEASE_1_4_WORKTREE) && sha256sum $(BASE_BUILD_FILES) $(BASE_ROUTED_FILE); } > $(RELEASE_1_4_SUMS)
	@{ echo "# SHA-256 of the hand-off views of release 1.4 (commit $(RELEASE_1_4_COMMIT)), named as in build/handoff"; \
	   echo "# Generated by make release-1.4-checksums at $(BASE_VIEWS_THREADS) threads"; \
	   cat $(RELEASE_1_4_HANDOFF)/SHA256SUMS; } > $(RELEASE_1_4_VIEWS)
	@cat $(RELEASE_1_4_SUMS) $(RELEASE_1_4_VIEWS)

# ----------------------------------------------------------------------------
# Base build against release 1.4
# ----------------------------------------------------------------------------
# The base's synthesized netlist and placed DEF must equal release 1.4's byte
# for byte. make check-base-build RELEASE_1_4_SUMS=path compares with another
# checksum file.
check-base-build: place
	@test "$(TOP)" = dwc_engine \
	  || { echo "check-base-build: FAIL, $(TOP) is not the base"; exit 1; }
	@status=0; \
	  $(foreach name,$(BASE_BUILD_FILES),$(call compare_build_file,check-base-build,$(name))) \
	  exit $$status

# ----------------------------------------------------------------------------
# Base views against release 1.4
# ----------------------------------------------------------------------------
# Every hand-off view and the routed DEF of the base must equal release
# 1.4's byte for byte. make check-base-views RELEASE_1_4_VIEWS=path compares
# with another list of views.
check-base-views: handoff
	@test "$(TOP)" = dwc_engine \
	  || { echo "check-base-views: FAIL, $(TOP) is not the base"; exit 1; }
	@status=0; \
	  $(call compare_views,check-base-views,$(HANDOFF)/SHA256SUMS,release 1.4) $(RELEASE_1_4_VIEWS) || status=1; \
	  $(call compare_build_file,check-base-views,$(BASE_ROUTED_FILE)) \
	  exit $$status
