# clock trees and utilization on the final layout, judged by the project's own clock report
set clock_skew_max 0.60
set clock_latency_max 4.5
set utilization_max 0.70
