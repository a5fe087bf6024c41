# EARLIER RELEASES
# rtl/ holds the newest release, so each earlier one is rebuilt from its own
# release commit. The commit is cloned under build/releases and its own
# make signoff runs there, in an environment that carries none of this
# Makefile's exported settings. The routed DEF and netlist of every layout
# that the commit builds must then equal, byte for byte, those of the
# release's recorded build (release/layouts.sha256).
release_commit.1.0 := 3dc651f
release_commit.1.1 := 4a400ed
release_commit.2.0 := 8b47a0d
release_commit.2.1 := 6819e22
release_commit.2.1-90 := afbc471
release_commit.2.1-90LP := 66fcfd2
release_all        := 1.0 1.1 2.0 2.1 2.1-90 2.1-90LP
releases           := 2.0 2.1 2.1-90 2.1-90LP
release_build      := $(BUILD)/releases
release_env         = env -i PATH="$$PATH" HOME="$$HOME" LANG="$${LANG:-C.UTF-8}" TERM="$${TERM:-xterm}" \
	TMPDIR=/tmp PDK="$${PDK:-sky130A}" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
	PYTHON_EXE="$${PYTHON_EXE:-python3}"

# make releases rebuilds the releases that stay in production, and
# release-1.0 and release-1.1 remain available one by one.
.PHONY: releases $(release_all:%=release-%)
releases: $(releases:%=release-%)

$(release_all:%=release-%): release-%:
	test -n "$(release_commit.$*)"
	rm -rf $(release_build)/$*
	mkdir -p $(release_build)
	git clone --quiet --no-local . $(release_build)/$*
	git -C $(release_build)/$* checkout --quiet --detach $(release_commit.$*)
	cd $(release_build)/$* && $(release_env) make signoff > $(abspath $(release_build))/$*.log 2>&1 \
	    || { tail -30 $(abspath $(release_build))/$*.log; exit 1; }
	grep -h 'SIGNOFF ' $(release_build)/$*.log
	cd $(release_build) && grep ' $*/' $(CURDIR)/release/layouts.sha256 | sha256sum --check --strict
