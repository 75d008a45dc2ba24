# The west inputs' setup budget 10 ps larger than the source constraints give
/-max 375 \$west_inputs$/s/-max 375 /-max 385 /
