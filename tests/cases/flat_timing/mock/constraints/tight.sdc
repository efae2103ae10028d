# Mock top at a period that no register path meets

set mock_period 60
source tests/cases/flat_timing/mock/constraints/common.sdc
