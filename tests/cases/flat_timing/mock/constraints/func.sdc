# Mock top, func mode

set mock_period 941
source tests/cases/flat_timing/mock/constraints/common.sdc
