# C: the compact derivative, laid out by the whole flow from B1's RTL in an outline of its own
C ?= build/c
C_RTL = $(B1_RTL)
C_LAYOUT_RTL = $(B1_BASE_RTL)
C_SDC_FUNC := constraints/frdemod_c_func.sdc
C_SDC_SHIFT := constraints/frdemod_c_shift.sdc
C_SDC_SOURCED = $(SDC_FUNC) $(ECO_SDC_FUNC) $(SDC_SHIFT) $(ECO_SDC_SHIFT)
C_DEPENDS := b1-rtl b1-base-rtl
C_MORE_TARGETS := check-floorplan-level-test
C_PERIOD := 6.944
C_WORKLOAD_RUN ?= 49
C_SHIFT_RUN ?= 77
$(eval $(call level,c,C))
