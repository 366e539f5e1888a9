# BUILD FOLDER GUARD
# Two makes of the layout or sign-off rules on one build folder race on the same databases, which once spoiled
# a layout. The top make of such a goal takes the folder's lock and holds it until it ends, and a second one is
# refused before it builds anything. Sub-makes run under the lock of their top make.
GUARDED_GOALS := synth floorplan place cts route eco final gds ci-flow release-%-ci-flow views signoff signoff-% release-%-layout \
  release-%-views release-%-own release-%-handoff release-%-spares build-guard-hold build/%.odb build/%.gds \
  build/%.def build/%.v
BUILD_LOCK := build/.make.lock
guarded_goals = $(filter $(GUARDED_GOALS),$(or $(MAKECMDGOALS),$(.DEFAULT_GOAL)))

ifeq ($(MAKELEVEL),0)
ifneq ($(guarded_goals),)
build_guard := $(shell scripts/build_guard.sh $(BUILD_LOCK) $$PPID "$(guarded_goals)")
ifneq ($(build_guard),OK)
$(error refused: another make holds $(BUILD_LOCK) ($(patsubst BUSY %,process %,$(build_guard))); wait for it to end)
endif
endif
endif

# A guarded goal that only waits, for the test below.
.PHONY: build-guard-hold build-guard-fails
BUILD_GUARD_SECONDS ?= 20

build-guard-hold:
	sleep $(BUILD_GUARD_SECONDS)

# While one make holds the lock, a dry run of the layout and of the sign-off must be refused, and once it has
# ended the same dry run must pass the guard.
build-guard-fails:
	@mkdir -p build
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) MAKELEVEL=0 build-guard-hold BUILD_GUARD_SECONDS=15 \
	  > build/build_guard_hold.log 2>&1 & holder=$$!; \
	sleep 3; status=0; \
	for goal in gds signoff-2.0; do \
	  if $(MAKE) --no-print-directory -n MAKELEVEL=0 $$goal > build/build_guard_$$goal.log 2>&1; then \
	    echo "FAIL build guard: make -n $$goal ran beside a make that holds the lock"; status=1; \
	  elif ! grep -q 'refused: another make holds' build/build_guard_$$goal.log; then \
	    echo "FAIL build guard: make -n $$goal stopped for another reason"; cat build/build_guard_$$goal.log; status=1; \
	  else \
	    echo "PASS build guard: make -n $$goal refused while process $$holder holds the lock"; \
	  fi; \
	done; \
	wait $$holder || { echo "FAIL build guard: the holding make failed"; status=1; }; \
	sleep 1; \
	if $(MAKE) --no-print-directory -n MAKELEVEL=0 build-guard-hold > build/build_guard_after.log 2>&1; then \
	  echo "PASS build guard: the lock is free once the holder has ended"; \
	else \
	  echo "FAIL build guard: the lock stayed taken after the holder ended"; cat build/build_guard_after.log; status=1; \
	fi; \
	exit $$status
