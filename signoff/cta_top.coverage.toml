# COVERAGE EXCLUSIONS
