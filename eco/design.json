{"bench_runs": ["+test=floor"], "bench_data": ["tests/cases_eco"]}
