# Releases by commit

RELEASE_COMMIT.1.0 := 5fea107c202cbf0efc9c1b0f491383425dc17fbf
RELEASE_COMMIT.1.1 := a5ad7ab77339994045a1ba381a0591c12c0884b6
RELEASE_COMMIT.1.2 := 60c95295cb4c51900497ec9259793260ddd5410e

# Release 1.3 is release 1.2's commit plus the metal change eco/zero_threshold. Its own commit holds
# the change list and the stage, and builds release 1.2 inside its work tree.
RELEASE_COMMIT.1.3 := 8066a5159a32dbde606eaeb9211e34d465715a45
RELEASE_TARGETS.1.3 := metal-release
RELEASE_COMMIT.1.4 := df4b7721e72951313a1ea74a4d3553a8cf637472

RELEASES = $(sort $(patsubst RELEASE_COMMIT.%,%,$(filter RELEASE_COMMIT.%,$(.VARIABLES))))
RELEASE_DIR = build/releases/$(RELEASE)
RELEASE_TARGETS ?= back-end views
RELEASE_GOALS = $(or $(RELEASE_TARGETS.$(RELEASE)),$(RELEASE_TARGETS))

# A release is built in a detached work tree of its commit, with its own Makefile and its own
# build folder inside. A tree that is already there is reused only at the release commit and with
# no change to its files, so that a rerun finishes an earlier build instead of mixing commits.
release-build:
	@commit=$(RELEASE_COMMIT.$(RELEASE)); \
	if [ -z "$$commit" ]; then \
	  echo "release-build: unknown release '$(RELEASE)', give RELEASE= one of $(RELEASES)"; exit 1; \
	fi; \
	git worktree prune; \
	if [ -e $(RELEASE_DIR) ]; then \
	  top=$$(git -C $(RELEASE_DIR) rev-parse --show-toplevel 2>/dev/null); \
	  if [ "$$top" != "$$(realpath $(RELEASE_DIR))" ]; then \
	    echo "release-build: $(RELEASE_DIR) is not a work tree; remove it first"; exit 1; \
	  fi; \
	  head=$$(git -C $(RELEASE_DIR) rev-parse HEAD) || exit 1; \
	  if [ "$$head" != "$$commit" ]; then \
	    echo "release-build: $(RELEASE_DIR) is at $$head, not $$commit; make release-clean RELEASE=$(RELEASE) first"; exit 1; \
	  fi; \
	  if [ -n "$$(git -C $(RELEASE_DIR) status --porcelain)" ]; then \
	    echo "release-build: $(RELEASE_DIR) has changed files; make release-clean RELEASE=$(RELEASE) first"; exit 1; \
	  fi; \
	  echo "release-build: reusing $(RELEASE_DIR) at $${commit:0:7}"; \
	else \
	  mkdir -p $(dir $(RELEASE_DIR)) && git worktree add --detach $(RELEASE_DIR) $$commit || exit 1; \
	fi; \
	echo "release-build: release $(RELEASE) at $${commit:0:7}, make $(RELEASE_GOALS) THREADS=$(THREADS)"; \
	start=$$(date +%s); \
	$(MAKE) -C $(RELEASE_DIR) $(RELEASE_GOALS) THREADS=$(THREADS) || exit 1; \
	echo "release-build: release $(RELEASE) built in $$(( $$(date +%s) - start )) s, results in $(RELEASE_DIR)/build"

# Remove a release's work tree with its build folder
release-clean:
	@[ -n "$(RELEASE_COMMIT.$(RELEASE))" ] || { echo "release-clean: unknown release '$(RELEASE)'"; exit 1; }
	if [ -e $(RELEASE_DIR) ]; then git worktree remove --force $(RELEASE_DIR); fi
	git worktree prune

.PHONY: release-build release-clean
