{"bench_runs": [], "bench_data": []}
