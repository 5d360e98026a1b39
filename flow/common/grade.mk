# speed grades: 850 MHz (release 1.0) and 1000 MHz, chosen by GRADE on make's command line.
# A grade sets the core period that the constraints read, the folders of its results, its own
# layout settings and the sign-off configuration of each level. The RTL is the same in both.

GRADE ?= 850

ifeq ($(GRADE),850)
GRADE_SUFFIX :=
export CORE_PERIOD_PS := 1176.0
else ifeq ($(GRADE),1000)
GRADE_SUFFIX := _1000
export CORE_PERIOD_PS := 1000.0
else
$(error GRADE must be 850 or 1000, not $(GRADE))
endif

export GRADE GRADE_SUFFIX
