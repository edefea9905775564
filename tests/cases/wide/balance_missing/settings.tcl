# Settings of a bad variant: a balance target without a balance script
set tree_balance_target 16.0
