# Bad input for the closure report: a hold cell name that no cell carries,
# so the hold cell section comes out empty.
set hold_pattern holdfix*
