# Bluefin-PCE 1.25 GHz grade

# Select the grade's period and budgets in the level constraints read next
set ::PCE_GRADE 1250
