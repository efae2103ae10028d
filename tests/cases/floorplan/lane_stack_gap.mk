# Header stacks 30 um apart, short of the 45 um that their buses need
HEADER_STACK_GAP = 30
